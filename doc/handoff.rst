Hand-off views
==============

``kampala_fwc`` is delivered as a hard block of 2062.56 by 1288.98 um with 489 signal
pins on Metal2 to Metal5 and its supplies on the TopMetal1 straps. One layout is signed
off in two speed grades, 140 MHz and 160 MHz, which differ only in their clocks. A top
design uses the views below, which ``make views`` writes into ``build/views`` from the
final database of the flow (``build/flow/pnr/5_final.odb`` and ``5_final.gds``). The rules are in
``flow/views.mk``, which the root ``Makefile`` includes after its own stages, and the
router runs ``flow/views.tcl`` for each step. What the chip needs besides the views is in
the integration notes (Integration notes).

Views
-----

============================  ==================================================  ===================================
File                          Contents                                            Made from
============================  ==================================================  ===================================
``kampala_fwc.gds``           The final layout                                    copy of ``5_final.gds``
``kampala_fwc.lef``           Abstract with pins, antenna areas, supplies and     ``5_final.odb``
                              obstructions
``kampala_fwc.v``             Final netlist without fill cells and supply pins    ``5_final.odb``
``kampala_fwc_slow.lib``      Timing model for both grades, 1.08 V and 125 C      ``5_final.odb``, the slow libraries,
                                                                                  ``constraints/views.sdc`` at
                                                                                  160 MHz and
                                                                                  ``kampala_fwc_slow.spef``
``kampala_fwc_typ.lib``       Timing model for both grades, 1.20 V and 25 C       the same at the typical corner
``kampala_fwc_fast.lib``      Timing model for both grades, 1.32 V and -40 C      the same at the fast corner
                              (SRAMs at -55 C)
``kampala_fwc_slow.spef``     Parasitics for the slow corner                      extraction of ``5_final.odb``
``kampala_fwc_typ.spef``      Parasitics for the typical corner                   extraction of ``5_final.odb``
``kampala_fwc_fast.spef``     Parasitics for the fast corner                      extraction of ``5_final.odb``
``kampala_fwc_func_140.sdc``  Functional constraints of the 140 MHz grade         ``constraints/func_140.sdc`` read
                                                                                  on ``5_final.odb``
``kampala_fwc_func_160.sdc``  Functional constraints of the 160 MHz grade         ``constraints/func_160.sdc`` read
                                                                                  on ``5_final.odb``
``kampala_fwc_shift.sdc``     Scan shift constraints for both grades              ``constraints/shift.sdc`` read on
                                                                                  ``5_final.odb``
============================  ==================================================  ===================================

How they are made
-----------------

Every step is a session of its own that reads the final database:

- Each corner's session loads only that corner's cell and SRAM libraries. With several
  corners loaded, a model takes the slow corner's clock-to-output at every corner, which
  would hide hold misses at the top. In run 15 the clock-to-output of ``m_axis_tvalid``
  at the smallest load and clock slew, taking the later of its arcs and edges, is 2.18 ns
  in the slow model, 1.37 ns in the typical one and 0.91 ns in the fast one.
- The timing models are written from ``constraints/views.sdc``, which reads the
  functional constraints of the grade that the session names with ``set_driving_cell``
  turned off. A driving cell at the ports would be counted into every arc, and the top
  drives them with its own cells.
  Clocks are propagated, and the models carry the clock tree's delay from each clock
  port (``max_clock_tree_path`` and ``min_clock_tree_path``). They hold no path between
  the two clocks, so the skew allowed between the clock pins must be checked on the
  chip's clock tree (Integration notes, Skew between the clock pins).
- The corner's session extracts the routed wires, writes the SPEF and reads it back
  before it writes the timing model, so the model and the SPEF agree.
- One model per corner serves both grades. A model holds delays and checks measured from
  the clock pins and no clock period, and every port budget and exception in
  ``constraints/common.sdc`` is a fixed time. The models are written at 160 MHz, the
  grade the layout is built against. A session of its own (``slow_140``) repeats the slow
  corner at 140 MHz, and its model must have the same text as the delivered one, with
  every number within 1% or 0.5 ps. The repeat extracts again, because a model written on
  the read-back SPEF alone differs in the last digit of some table indices and numbers its
  templates differently, and the new extraction can round a table value the other way.
- The abstract is written with ``write_abstract_lef -bloat_occupied_layers``. In run 15
  it obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 each with one
  rectangle over the whole outline (0, 0 to 2062.56, 1288.98 um), which also covers the
  signal pins on the die edge and the supply straps. No via layer and no TopMetal2 is
  obstructed, so the chip needs no blockage of its own over the block.
- The SDC files are written by the router from ``constraints/func_140.sdc``,
  ``constraints/func_160.sdc`` and ``constraints/shift.sdc`` after the clock tree, each
  in a session of its own. The port budgets are resolved there to ``-reference_pin``
  options on one register clock pin of each clock, so the files need no helper script
  and name pins of the final netlist.

The view sessions also time the block on the SPEF of each corner with the functional
constraints and no driving cells. Their slack is not a sign-off figure, because sign-off
extracts the layout with its own via resistances, scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one, and times the ports with their driving cells. The
view sessions give the figures of the flow's final report, which uses the same
extraction. Their slack was last tabulated against sign-off's on the base of release 1.2
(Release notes, Release 1.2 (ECO 1)).

Extraction rules
----------------

The three SPEF files share one set of extraction rules, so they differ by cells only.
Each corner's session in ``flow/views.tcl`` runs the same extraction with the platform's
rules (``IHP_rcx_patterns.rules``), the same rules as the flow's final report, and no
process corner. No maximum or minimum RC corner is modelled.

On run 16 the three files hold the same 56,525 nets (55,935 on run 15). On run 11 (release 1.0) every net had
the same total capacitance in all three, apart from 2 nets whose totals differed in the
last digit (less than 6 parts in a million). The extractor distributed the capacitance or
resistance of 302 nets of the typical file and 340 of the fast one over their nodes
differently from the slow file, and the summed resistance of such a net differed from the
slow file's by at most 0.13% in the typical file and 0.52% in the fast one. A second
extraction at the slow corner, in a session of its own on run 11's database, gave a SPEF
and a timing model identical to the first. These comparisons were not repeated on runs 15 to 17.

We tried the kit's minimum, nominal and maximum rules for this extractor first, on a layout made before run 8. The trial was not repeated since. They give
0.46 fF/um of coupling between Metal2 wires at minimum spacing, against 0.118 fF/um in the
platform's rules. Nets came out with about twice the total capacitance, and the slow
corner's setup slack fell to -4.24 ns with the maximum rules, -3.39 ns with the nominal
ones and -2.52 ns with the minimum ones. Sign-off's own extraction of run 5 found
+0.648 ns, against +0.47 ns in the flow's final report with the platform's rules, so
nothing supports misses of several nanoseconds. Those rules were not used.

Checks
------

After the views are written, one session for each corner reads them back on
``kampala_fwc.v`` with that corner's libraries. A session fails on any of these, lists
every failure and stops with an error.

=====================  ================================================================
View                   Check
=====================  ================================================================
Netlist                Links against the kit's cells and SRAMs
Functional SDC         Each grade's file reads on the netlist and sets ``clk`` to the
                       ``clk_period`` of its constraint file and ``cfg_clk`` to twice
                       that, and the two files differ in their ``create_clock`` lines
                       only
Shift SDC              Reads on the netlist and sets both clocks to 40 ns
SPEF                   ``report_parasitic_annotation`` finds no driver annotated in part,
                       and every driver without parasitics has no load
Timing model           Reads as Liberty, has exactly the netlist's ports with the same
                       directions, and every port has a timing arc, apart from the
                       exceptions below
Model at 140 MHz       The slow model written at 140 MHz has the delivered slow
(slow session)         model's text, every number within 1% or 0.5 ps
LEF (slow session)     Has exactly the netlist's ports, every signal pin has shapes on
                       Metal2 to Metal5 only, and the supplies are VDD and VSS on
                       TopMetal1
=====================  ================================================================

On the views of release 2.1 every check passed at all three corners (run 31, and before
the gate copies run 26, whose ``make views`` and ``make views-lef-compare`` were run by
hand in its clone after the run stopped at the equivalence check's planted NAND fault). The slow model agreed with the one
written at 140 MHz, every SPEF left 800 drivers without parasitics, none of them with a
load, and each model had 489 pins and 932 arc sets. Each corner's model was written in a
session of its own.

The view checks of earlier releases are in the release notes. Ports without an arc are
allowed in two cases, and these are counted:

- ``scan_en`` and ``test_mode`` (2 ports), which functional mode holds at 0.
- Inputs that reach no cell beyond buffers and inverters (22 ports: ``s_axil_araddr`` and
  ``s_axil_awaddr`` bits 1:0, ``s_axil_wdata`` bits 31:16 and ``s_axil_wstrb`` bits 3:2),
  which the register file does not read.

``make views-bad`` shows that the checks fail. It copies the views into
``build/views/bad`` with these faults:

- one LEF pin removed (1 failure),
- the first net of the slow SPEF removed (1 failure),
- one pin of the slow model renamed (3 failures: missing, not a port, no arc),
- the 140 MHz SDC with the 160 MHz period on ``clk`` and one input delay changed
  (2 failures: the period, and the lines that the two grades no longer share),
- the 140 MHz model differing from the renamed slow model in one table value (1 failure).

It passes only when the check session reports exactly these eight. The count was five
before the grades had checks of their own. On the views of the 160 MHz layout of commit
c425b52 it reported the eight.

``make signoff`` makes the views and runs their checks on that run's final database, after
the integration figures.
``make views`` reads the database of ``build/flow/pnr`` unless ``VIEWS``, ``FINAL_DB`` and
``VIEW_GDS`` name others on make's line. From release 2.0 ECO 1 is in the RTL, and one set
of views is made. Release 1.2 had views of its base and of ECO 1 (Release notes, Release
1.2 (ECO 1)).

ECO 2
-----

Release 2.2 handed off the views of ECO 2, made by the same rules on the ECO's database
of release 2.1's layout (run 35). From release 3.0 the RTL carries ECO 2 and one set of
views is made again from the new layout. Its abstract is compared with release 2.2's as
well as with release 1.2's (Abstract against release 1.2).

Abstract against release 1.2
----------------------------

The chip's floorplan is fixed by release 1.2, so the abstract of a later release must keep
that release's outline, pins, pin order and pin shapes. ``make views-lef-compare`` runs
``scripts/lef_compare.py`` on ``build/views/kampala_fwc.lef`` (or on the file that
``COMPARE_LEF`` names) against ``flow/release12_abstract.txt``. That reference holds the
macro's class, origin and size, and every pin in the order of the file with its direction,
use and shapes. It was written by the same script from the abstract that ``make views``
writes at commit 4290f26, with ``make views-lef-reference RELEASE_LEF=FILE``. From
release 3.0 the same target also compares the abstract with ``flow/release22_abstract.txt``,
written by the script from release 2.2's abstract (the ECO 2 views of run 36, commit
a19e310), which a chip built for release 2.2 holds. The two references differ only in
their source lines.

The comparison fails on a different outline, a missing, added or repeated pin, pins listed
in another order, another direction or use, any pin shape that differs (layer or
rectangle), and pins in another order along any edge. Obstructions are reported but never
fail. The reader stops with exit code 2 on a statement it does not know, so a LEF that it
cannot read never passes. Antenna figures are not compared.

``make views-lef-compare-bad`` writes a reference from the views' own abstract, which must
pass against it, and then plants three faults in copies of that abstract:

==========  ======================================================  ====================
Fault       Change                                                  Expected failures
==========  ======================================================  ====================
moved       ``adc_valid`` moved by one track along its edge, to a   shape of ``adc_valid``
            side where it passes no other pin
swapped     the shapes of ``clk`` and ``cfg_clk`` exchanged         shapes of both, order
                                                                    along the north edge
relisted    ``clk`` and ``cfg_clk`` exchanged in the pin list       order of the list
==========  ======================================================  ====================

Each comparison must exit with 1 and give exactly the expected failures.

Release 1.2's own abstract passes (491 pins and 529 pin shapes), and so does the abstract
of release 2.1 (runs 26 and 31). The abstract of the first 160 MHz layout of release 2.0
failed, because the floorplan then left the choice of pin slots to the netlist, and 458 of
the 489 signal pins moved along their edges (Release notes, Release 2.0).

From release 2.0 the floorplan places every signal pin at the place, layer and size that
release 1.2's abstract gives it. It reads them from ``flow/release12_abstract.txt``
(``flow/floorplan.tcl``, section PINS) and stops when a port has no place there or a place
has no port. ``make views-lef-compare`` checks each new abstract against the same
reference, and ``make signoff`` runs it with its planted faults after the views.

Not checked
-----------

- The GDS is a copy of the final GDS, which sign-off checked with the kit's DRC and LVS
  decks. The view itself was not read back, and the LEF was not compared with the GDS.
- The model written at 140 MHz is compared at the slow corner only. The typical and fast
  models rest on the same argument.
- The timing models cover functional mode only. Shift timing at the top is not modelled,
  and no model was compared with flat timing of the block inside a top.
- RC corners, as described above.
- The views come from the final database that ``build/flow`` held when they were made.
  They must be made again after every change of the layout.
- The obstructions of the abstract are reported by the comparison with release 1.2's (the
  same 6 shapes in runs 26 and 31) but do not fail it.
