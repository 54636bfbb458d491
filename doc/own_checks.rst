Own checks
==========

Sign-off does not shift the scan chains, look for unknown outputs after reset, read
TopMetal2, follow the through bus, count the clock gates or hold the clock tree to a
clock-path transition limit. We check these ourselves with six scripts in ``scripts/``. Each prints a line that starts
with PASS or FAIL and gives its figure, and exits non-zero on a failure. A missing input, a
line that cannot be parsed, a crash, a simulator that cannot start or a run that times out
is a failure.

``make own-checks`` runs them on the final layout in ``build/flow/pnr`` and on the files in
``constraints/``. That one layout is signed off at both speed grades, 140 and 160 MHz. The
checks of the layout do not depend on the grade, and ``clock_slew`` reads every SDC in
``constraints/``, which covers ``func_140.sdc`` and ``func_160.sdc`` and the
``func_mode.sdc`` that both source. In release 1.2 the ECO level ran the same checks on the
layout of ECO 1, with two checks of its own (Run 17: ECO 1 on the release 1.2 base).
``make own-checks-bad`` writes a planted fault for each into
``build/checks/bad`` with ``tests/checks/make_bad_inputs.sh`` and passes only if every
script fails on its fault for the expected reason. The targets are in ``scripts/checks.mk``.
The simulations run in the four-state simulator, whose command line is in
``tools/sim.mk``, with the kit's cell and SRAM models at zero delay and every register
starting unknown.

Scan shift
----------

``scan_shift.py`` traces the eight chains in the final netlist. Each scan flop's SCD pin is
followed back through buffers and inverter pairs to the flop or ``scan_in`` port that feeds
it, and each chain is walked from ``scan_in`` to the flop that drives ``scan_out`` through
buffers alone. The traced lengths are compared
with the chain report of the stitch step in ``place.log``.

The testbench then holds ``scan_en``, ``test_mode``, ``rst_n`` and ``cfg_rst_n`` at 1 and
runs both clocks in phase at 40 ns. A random pattern, 256 cycles longer than the longest
chain, is shifted into all eight ``scan_in`` ports at once. The check passes when each
``scan_out`` gives back its pattern bit for bit exactly the chain's length later, from the
first cycle after the chain is flushed to the end. The script also searches every delay and
reports those at which the pattern is found.

Left out:

- Delays. Setup and hold in shift mode are timed by sign-off.
- Capture. Only the shift path is run, so the functional D inputs are not used.
- The order of flops along a chain.

Unknowns after reset
--------------------

``xcheck.py`` runs the RTL (the files of ``design.json``) or a netlist from an unknown state.
Every input is known and held for the whole run: ``m_axis_tready``, ``s_axil_bready`` and
``s_axil_rready`` at 1, all other inputs at 0, so ``test_mode`` and ``scan_en`` are off.
Both resets are low for the minimum of 8 ``clk`` cycles and rise together between edges.
For 400 ``clk`` cycles after release, each sampled just before an edge, these outputs must
be 0 or 1:

- ``m_axis_tvalid``, ``m_axis_tlast``
- ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bresp``
- ``s_axil_arready``, ``s_axil_rvalid``, ``s_axil_rresp``

Left out:

- Traffic. No ADC beat, AXI4-Lite transfer or stream stall is driven.
- The data outputs (``m_axis_tdata``, ``s_axil_rdata``, ``ir_out_data``) and ``scan_out``.
- Each reset alone, resets longer than the minimum, and test mode.

TopMetal2
---------

``topmetal2.py`` reads the GDS with KLayout's Python module and counts the shapes on every
TopMetal2 purpose that the kit's layer properties name, 134/0 (drawing) to 134/34, in the
whole hierarchy. Any shape fails the check, because the chip's TopMetal2 straps cross the
block (see the floorplan note).

It then measures rule TM2.bR of the kit on TopMetal2 drawing, with the values read from the
kit's rule table: lines closer than 5 um fail where one of them is wider than 5 um and they
run side by side for more than 50 um. Each line's part wider than 5 um is found by shrinking
and regrowing it by half that width. That part is grown by 5 um across one axis at a time,
and where the growth overlaps another line, the overlap's length along the axis is the
parallel run. On an empty layer the rule holds trivially, which the script says, but the
measurement still runs.

Left out:

- Notches within one line, diagonal edges and corner-to-corner spacing.
- The rule's exemption inside inductor regions, which the block does not have. The check is
  stricter without it.
- All other TopMetal2 rules, which the kit's DRC deck in sign-off runs.

Through bus
-----------

``through_bus.py`` follows each ``ir_in_data`` bit forward in the final netlist. Buffer,
delay and inverter cells are passed, with an even count of inverters, and SCD pins and the
scan output gates are left aside as scan paths. The bit must reach exactly one flop D pin
at each of three steps and then its own ``ir_out_data`` port, with no other cell on the way.
Each stage flop must be clocked from ``clk`` through buffers.

The flops' positions come from the DEF. The windows are derived from the core rows and the
corridor settings in ``flow/settings.tcl``: the corridor is the lowest 14 rows, and the
stages must lie wholly within 260 um of the west edge, within 130 um either side of the
middle, and within 260 um of the east edge.

Left out:

- Timing of the bus, which sign-off times.
- The reset pins of the stage flops.

Clock gating
------------

``clock_gating.py`` reads the final netlist and follows each flop's clock pin back through
clock buffers, inverters and delay cells to a clock gate's output or a clock port. It
gives, for each unit and in total, the number of clock gates, the share of flops behind
one, and the share of flops on a scan chain, walked from the ``scan_in`` ports through
the SCD pins. The units are told apart by instance name: the front end (``u_front``),
the fit engine (``gen_lane``), the packer and FIFO with the output slice, the register
file, the through bus, the reset synchronizers and, from release 1.2, the spare cells
(``spare_``), whose flops run on the free ``clk`` because no clock gate is among them. It
fails on a flop with no clock, an
unknown cell on a clock path, a latch, a flop outside every unit or no flops at all. The
figure has no bar. It records how far clock gating reaches beside full scan.

Left out:

- Whether a gate's enable is ever low. The gates' function is proved by sign-off's
  equivalence and exercised by the testbench.

Clock-path transition
---------------------

``clock_slew.sh`` reads every SDC in ``constraints/``, with continued lines joined and
comment lines dropped. No file sets ``set_max_transition -clock_path`` today, and the script
passes with that statement. If one does, the script fails, because no measurement of
clock-path transitions exists among these checks. A limit set through a file outside
``constraints/`` is not seen.

Crosstalk on the reset trees
----------------------------

The router estimates in every ``repair_design`` whether a switching neighbour could flip
a net ahead of set or reset pins, and names the worst such net. ``make crosstalk-flags``
reads the logs of the stages that repair (placement, clock tree, global routing and the
repair on extracted wires) and fails when the estimate flags a net in any of them, or when
a log is missing or shows no finished ``repair_design``. ``make crosstalk-flags-bad``
appends a flag to a copy of the routing log and empties another, and passes only when both
fail. ``make reset-trace`` gives every reset-tree net at each stage with its driver, its
loads, the farthest load straight and along the route round the SRAMs, its box and its
wire, and the three nets with the largest coupled share on the router's extraction and on
sign-off's, with the glitch that full charge sharing would give (``scripts/reset_trace.tcl``,
``scripts/net_coupling.py``). The trace is a report without a bar. The estimate is the
router's own and sign-off has no crosstalk check (Layout runs, run 42).

Results of release 3.0
----------------------

Run 43 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit a28c421) ran
every check on the final layout of release 3.0, which both grades share, and each planted
fault failed for the expected reason (6 of 6). The figures equal release 2.1's, since the
chains, the gates and the bus are built by the same steps from the same RTL structure.

.. list-table:: Own checks of release 3.0, run 43
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, chains of 983 flops (0 to 5), 978 and 108, each returns the pattern after
       exactly that many cycles
   * - xcheck
     - PASS, 9 outputs known in all 400 cycles, netlist and RTL
   * - topmetal2
     - PASS, 0 shapes, 0 TM2.bR violations
   * - through bus
     - PASS, 98 of 98 bits, no stage flop outside its window
   * - clock gating
     - PASS, 127 clock gates, 6,208 of 6,984 flops (88.9%) behind one, 6,984 on a chain
   * - clock slew
     - PASS, 7 files, no clock-path limit set
   * - crosstalk flags
     - PASS, no flag in the placement, clock-tree, routing and repair logs; the planted
       flag and the log without repair both fail (run on run 43's build, Layout runs,
       run 42)

The lockstep against release 2.2 passed 48 of 48 runs on all eight sets, and its planted
one-cycle enable delay stopped all 48 (Lockstep against release 2.2).

Release 2.2 carried ECO 2 on release 2.1's layout and had checks of its own, for the masks
that the metal-only change kept, the nets it touched and its lockstep against release 2.1
(run 35). They left the project with release 3.0, whose RTL carries the change.

Results of release 2.1
----------------------

Run 31 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 9d4972e) ran
every check on the final layout of release 2.1, which both grades share, and each planted
fault failed for the expected reason (6 of 6). Run 26, on the release's first layout
without the gate copies, gave the same results but for the clock gating line (121 gates,
57 in the fit engine).

.. list-table:: Own checks of release 2.1, run 31
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - scan shift
     - final netlist, ``place.log``
     - PASS, chains of 983 flops (0 to 5), 978 and 108, each returns the pattern after
       exactly that many cycles
   * - xcheck
     - final netlist and RTL
     - PASS, 9 outputs known in all 400 cycles in both
   * - topmetal2
     - final GDS
     - PASS, 0 shapes on 14 purposes, 0 TM2.bR violations
   * - through bus
     - final netlist and DEF
     - PASS, 98 of 98 bits, no stage flop outside its window
   * - clock gating
     - final netlist
     - PASS, 127 clock gates, 6,208 of 6,984 flops (88.9%) behind one, 6,984 on a chain.
       The fit engine has 63 gates (57 enables, three of them split into three copies each)
       and 96.3% of its 3,570 flops gated. The through bus,
       the reset synchronizers and the 40 spare flops are not gated.
   * - clock slew
     - ``constraints/*.sdc``
     - PASS, 7 files of both grades, no clock-path limit set

.. list-table:: Planted faults of release 2.1, run 31
   :header-rows: 1

   * - Check
     - Fault
     - Result
   * - scan shift
     - Flop 491 of chain 3 shifts in 0.
     - FAIL on chain 3 alone, 118 of 256 bits wrong
   * - xcheck
     - The flop behind ``s_axil_bvalid`` loads X.
     - FAIL, ``s_axil_bvalid`` unknown in all 400 cycles
   * - topmetal2
     - Five line pairs, two of them breaking TM2.bR.
     - FAIL, 10 shapes and 2 violations
   * - through bus
     - Stage 2 of ``ir_in_data[5]`` is removed.
     - FAIL, 97 of 98 bits
   * - clock gating
     - The clock pin of the netlist's first scan flop (``gen_lane[0].u_fit_lane.bank_q``)
       is left open.
     - FAIL, the flop has no clock
   * - clock slew
     - ``set_max_transition 0.15 -clock_path [all_clocks]``
     - FAIL, 1 limit set

Release 2.1 also brought two checks of the function besides these. The lockstep test
(``tests/lockstep``, ``make lockstep``) ran release 2.0's RTL and release 2.1's side by
side on shared inputs and compared every output port in every ``clk`` cycle. On the RTL of
release 2.1 it passed 10 of 10 runs (run 23), and ``make lockstep-bad``, which delays a
fit-pipe stage gate by one cycle, stopped every run on a port difference. Since run 29 a
set of fewer than twelve shots is played again until twelve were sent, and the target runs
six seeds per set: 30 of 30 runs passed, and ``make lockstep-bad`` stopped all 30 on a port
difference (run 29). The equivalence
check has two new planted faults in the placed netlist. An SRAM read enable held high
(``make equiv-bad-read-enable``) was found not equivalent in 32 s (run 23). A fit-solver
clock gate held open (``make equiv-bad-enable``) was still undecided after 455 s in runs 23
and 26, and again in run 31, and it stays a listed miss.

In run 26 that NAND fault (``make equiv-bad-gate``) was found not equivalent on the placed
netlist of release 2.1. The target then failed, as it did whenever a listed miss was found,
and ``make signoff`` stopped there, after the own checks and their planted faults above.
From release 2.1 the target passes only when the fault is found. The remaining steps of
run 26 were run by hand in its clone and passed, and runs 27, 31 and 32 ran them all; run 31
found the NAND fault again.

Results of release 2.0
----------------------

Run 21 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone) ran every check on the
final layout of release 2.0, which both grades share, and each planted fault failed as
intended (6 of 6).

.. list-table:: Own checks of release 2.0, run 21
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - scan shift
     - final netlist, ``place.log``
     - PASS, chains of 983 flops (0 to 5), 978 and 108, each returns the pattern after
       exactly that many cycles
   * - xcheck
     - final netlist and RTL
     - PASS, 9 outputs known in all 400 cycles in both
   * - topmetal2
     - final GDS
     - PASS, 0 shapes on TopMetal2, 0 TM2.bR violations
   * - through bus
     - final netlist and DEF
     - PASS, 98 of 98 bits, no stage flop outside its window
   * - clock gating
     - final netlist
     - PASS, 82 clock gates, 4,894 of 6,984 flops (70.1%) behind one, 6,984 on a chain;
       the 40 spare flops are not gated
   * - clock slew
     - ``constraints/*.sdc``
     - PASS, 7 files of both grades, no clock-path limit set

Results of release 1.2
----------------------

Release 1.2 had two final layouts, the base (run 16) and ECO 1 on it (run 17), and the
checks passed on both. The figures below are theirs and do not describe the layout of
release 2.0. Release 1.1 (run 15) and release 1.0 (run 11) passed the same checks on their
layouts, with chains of 977 and 972 flops and 6,942 flops in all.

.. list-table:: Own checks of release 1.2, runs 16 and 17
   :header-rows: 1

   * - Check
     - Input
     - Result, base (run 16) and ECO 1 (run 17)
   * - scan shift
     - final netlist, ``place.log`` of the base
     - PASS, chains of 985 flops (0 to 5), 980 and 108, each returns the pattern after
       exactly that many cycles
   * - xcheck
     - final netlist
     - PASS, 9 outputs known in all 400 cycles
   * - xcheck
     - RTL (the patched RTL for ECO 1)
     - PASS, 9 outputs known in all 400 cycles
   * - topmetal2
     - final GDS
     - PASS, 0 shapes on 14 purposes, 0 TM2.bR violations
   * - through bus
     - final netlist and DEF
     - PASS, 98 of 98 bits, no stage flop outside its window
   * - clock gating
     - final netlist
     - PASS, 82 clock gates, 4,894 of 6,998 flops (69.9%) behind one, 6,998 on a chain.
       The 56 spare flops, two of them in use in ECO 1, are the only new flops, and none
       is gated.
   * - clock slew
     - ``constraints/*.sdc``
     - PASS, 5 files, no clock-path limit set

On the planted faults every check failed as intended, on the base and on ECO 1:

.. list-table:: Planted faults of release 1.2, runs 16 and 17
   :header-rows: 1

   * - Check
     - Fault
     - Result
   * - scan shift
     - The middle flop of chain 3 shifts in 0.
     - FAIL on chain 3 alone, 118 of 256 bits wrong (runs 16 and 17)
   * - xcheck
     - The flop behind ``s_axil_bvalid`` loads X.
     - FAIL, ``s_axil_bvalid`` unknown in all 400 cycles
   * - topmetal2
     - Five line pairs, two of them 4 um apart over 100 um with a 6 um line, three that
       meet the rule.
     - FAIL, 10 shapes and 2 violations
   * - through bus
     - Stage 2 of ``ir_in_data[5]`` is removed.
     - FAIL, 97 of 98 bits
   * - clock gating
     - The clock pin of the first scan flop is left open.
     - FAIL, the flop has no clock
   * - clock slew
     - ``set_max_transition 0.15 -clock_path [all_clocks]``
     - FAIL, 1 limit set

The TopMetal2 fault file caught an error in the measurement on its first run. The growth
across the second axis had not been applied, so only one of the two violations was
reported.

Cell classes
------------

``make cell-classes`` gives the cell count and area of each class at every stage, from the
synthesis netlist and the placement, clock-tree, routing, post-route repair (``4_eco``)
and final DEFs.
``scripts/cell_classes.tcl`` writes one TSV file a stage into ``build/flow/classes`` and
``scripts/cell_classes.py`` merges them into ``classes.rst`` there, with each class's share
of the total. Area is the LEF width times height of the master, and fill, decap and the
SRAMs are left out of the total. Flops, clock gates, tie cells, delay cells, antenna cells
and logic are told apart by master name. Clock-tree cells are traced forward from ``clk``
and ``cfg_clk`` through buffers, inverters, delay cells and clock gates, so the ``cfg_clk``
balance cells count as clock-tree cells and not as delay cells. Reset-tree cells are traced
from the test-mode bypass mux of each reset synchronizer, and scan-enable tree cells from
the ``scan_en`` port, through buffers and inverters. Every other buffer or inverter counts
as a repair buffer. A master that no rule covers, such as a latch or a bus keeper, stops the
script with its name, and so does a missing stage file.
``make cell-classes CLASSES_FLOW=DIR CLASSES_OUT=DIR`` reports another build, and
``make cell-classes-bad`` passes only if the script stops for the expected reason on a
placed DEF with one NAND turned into ``sg13g2_sighold`` and on a DEF that does not exist.

The classes are a report, not a pass or fail of the design. ``make signoff`` ends with them.

Clock arrivals
--------------

``make clock-arrivals`` reads the final database once for each grade, with that grade's
functional constraints and the slow extraction of its own sign-off, and writes under
``build/integration/140`` and ``build/integration/160``. It gives the clock arrival of every
``clk`` sink, the mean of its early and late arrival so that the derates drop out. The sinks
are sorted into free and gated registers, the three through-bus windows, clock gates and
SRAMs, and the script prints each class's range and mean, a histogram in 25 ps bins and the
ten earliest and latest registers with their tree depth, leaf buffer, leaf fanout and leaf
wire. The skew of the spare flops is given apart from that of the functional flops, and the
mean flip-flop arrival of ``clk`` and of ``cfg_clk`` with their difference. It stops on a
missing input, on a SPEF that leaves a loaded driver without parasitics, on a sink without
an arrival and on a spare-flop pattern that matches no instance. It is a report, and runs
with the integration figures.
``make clock-arrivals-bad`` runs at one grade (140 MHz unless ``INTEGRATION_BAD_GRADE``
names the other). It gives the script a SPEF that does not exist, a copy of sign-off's slow
SPEF without its first net and a spare-flop pattern that matches no instance, and passes
only if all three stop for the expected reason. In runs 15 and 16 the first two did, and
no run record shows the third yet. The case of a sink without an arrival has no planted
fault.
