Release notes
=============

Every release of KAMPALA-FWC is one commit, from which ``make signoff`` builds the block
from the RTL to its signed-off GDS and hand-off views and signs off each level of the
release. We make two runs of it from clean clones for every release. The record run
(``SIGNOFF_FLAGS=--record``) writes the sign-off figures into ``runs/signoff.csv``, and the
release run (``SIGNOFF_FLAGS=--release``) builds the release commit, which carries those
figures, and checks every figure against its band.

=======  ========  ===============  ===========  ============================================
Release  Commit    Record run       Release run  Change
=======  ========  ===============  ===========  ============================================
3.1      0d3d4b6   46, of 54e9acb   47           read guard of two fit lanes; release 3.0's
                                                 netlist and layout
3.0      4be7422   43, of a28c421   44           ECO 2 in the RTL, a new layout at both
                                                 grades, reset trees without crosstalk flags
2.3      c7e8c6c   39, of 15deb47   40           testbench only: tests for mutants of other
                                                 draws, on release 2.2's design
2.2      a19e310   35, of d0e92b1   36           ECO 2, a floor on the noise MAD, metal-only
2.1      703f7b2   31, of 9d4972e   32           39 clock gates in the fit lane and SRAM read
                                                 enables, for power
2.0      edec80e   21, of 0137eeb   22           ECO 1 in the RTL and a 160 MHz grade
1.2      4290f26   18, of 6a23d9e   19           spare cells, and ECO 1 as a metal-only change
1.1      f461212   14, of b727601   15           standard-cell area recovery
1.0      4caea15   10, of 5541402   11           first release
=======  ========  ===============  ===========  ============================================

Rebuilding a release
--------------------

A release is rebuilt from its commit in a clean clone:

- Clone the repository into an empty folder beside the project's own folder. The release
  runs were made this way, so that sign-off finds the lock and compares it.
- ``git checkout`` the release commit.
- Leave ``build`` absent or empty. It may also be a link to an empty folder elsewhere.
- Run ``make signoff SIGNOFF_FLAGS=--release``.

The target ends with exit code 0 only when every level of the release ends in
``SIGNOFF PASS`` and every further step of ``make signoff`` at that commit passes. Every
release run so far rebuilt the final DEF of its record run byte for byte.

Release 3.1
-----------

Release 3.1 changes the RTL only where two fit lanes are built, and keeps release 3.0's
one-lane netlist, layout and views.

- With two lanes, the packer's writes to the output FIFO could stop the reads of one SRAM
  in two successive cycles, and the stream then left a ready cycle empty while finished
  words waited. The FIFO now tells the packer which SRAM the next read takes and whether
  two words or fewer are read ahead, and with two lanes the packer holds back a write
  that would stop that read for a cycle. All twelve testbench runs pass with two lanes,
  and ``make unit-tests`` expects them to (Runs 45 to 47: the read guard of two fit
  lanes). The workload's figures with two lanes are unchanged (1,326 fit cycles).
- The one-lane build synthesizes to release 3.0's netlist byte for byte, and the
  equivalence check finds the RTL equal to release 3.0's placed netlist. Runs 46 and 47
  built release 3.0's final DEF byte for byte.
- The interface note states nine points that it had left open: when a shot start and its
  drop are counted, a start during a capture with ``ENABLE`` at 0, the first bank after
  ``rst_n``, a start at the edge that frees a bank, the first acceptable start and the
  clear of ``m_axis_tvalid`` around ``rst_n``, the value that a register read returns,
  the edge at which the cycle figures load, and from when a header's or record's words
  count as waiting on the stream.
- The ``stream`` run ends with a full FIFO drain: 518 finished words on a stalled sink
  must leave one per ready cycle while the next shot writes its records. It fails with
  two lanes on release 3.0's RTL, 60 cycles after ready rises, and passes with one lane.

A chip built for release 3.0 has nothing to check again: the netlist, placement, routing,
GDS and the scripts that write the views are release 3.0's.

===  ============================================  =============================================
Run  What                                          Result
===  ============================================  =============================================
45   the read guard with two lanes, the one-lane   twelve of twelve two-lane runs pass, which
     netlist and the equivalence check             three did not; one-lane netlist byte-equal
46   record of 54e9acb                             ``SIGNOFF PASS`` at both levels, every step
                                                   of ``make signoff`` passed, final DEF equal
                                                   to release 3.0's
47   release of 0d3d4b6                            ``SIGNOFF PASS`` at both levels (30 checks
                                                   each), record 21 of 21 each, every step
                                                   passed in 41 minutes, final DEF equal to
                                                   run 46's
===  ============================================  =============================================

CI (``.ci/run``) passed in 1,298 s from a clean clone of e732f9a with an empty HOME, its
two lanes side by side. The unit tests took 679 s (427 s for release 3.0), since the
two-lane testbench runs now all run to their end and the ``stream`` run is longer.

Release 3.0
-----------

Changes
~~~~~~~

Release 3.0 takes ECO 2 into the RTL, as release 2.0 took ECO 1, and lays the block out
afresh at both grades on release 1.2's outline, pins, pin order and pin shapes. The RTL,
the specification, the interface note and the model are release 2.3's ECO 2 copies byte
for byte, and ``ID`` reads 0x4657_4303. The testbench is release 2.3's with ECO 2's
testbench changes: the ``flat`` set joins ``tests/cases``, the degenerate run plays it and
the mixed run draws from it. The top-level testbench differs from release 2.3's by those
changes and the case folder alone (Runs 43 and 44: release 3.0). ECO 2's patches, script,
sign-off levels, make targets and own checks left the project. ``make lockstep`` now
compares the RTL with release 2.2's, exactly and with ``ID``, at every output port in
every cycle on all eight case sets.

The flow is release 2.1's with three changes, each from a report:

- The reset trees. Release 2.1's layout had two nets flagged by the router's crosstalk
  estimate: a leaf driver drawn 300 um off its loads by the timed placement, and a trunk
  net 304 um long in a straight line that routed 1,013 um round the upper waveform row.
  Every load of both trees, leaves included, now lies within 400 um of its driver along
  the route round the SRAM rows, with repeaters along that route, no cluster spans a row,
  every tree driver stays FIRM at its cluster centre through the timed placement, and
  every reset-tree net has double spacing. The estimate flags no net at any stage, and
  ``make crosstalk-flags`` fails when it does (Layout runs, run 42).
- Hold repair pads the ``clk`` to ``cfg_clk`` crossings by 0.15 ns more than other paths
  (0.10 ns before), since the first layout with the new trees left the ``cfg_clk`` pin
  window's late side at 0.164 ns.
- ``make signoff`` runs both grades' sign-off side by side, and its abstract comparison
  takes release 2.2's abstract as well as release 1.2's.

The clock balance offset stays at 60 ps: on run 43, sign-off's extraction added 59 ps
more to the ``clk`` mean than to the ``cfg_clk`` mean at slow.

What a chip built for release 2.2 must check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ===============================================================
Item                          Release 3.0 against release 2.2
============================  ===============================================================
Floorplan, outline, pins      unchanged: the abstract's outline, 491 pins in their order and
                              529 pin shapes equal release 2.2's and release 1.2's
Function and ``ID``           unchanged: release 2.2's at every port in every cycle, ``ID``
                              0x4657_4303
``cfg_clk`` pin window        0.233 ns late and 0.154 ns early in both grades, which contains
                              release 2.2's 0.205 ns and 0.094 ns
Timing budgets                unchanged port budgets (2.9, 3.2, 3.6 and 7.1 ns), all met; setup
                              +1.087 ns at 140 MHz and +0.194 ns at 160 MHz, hold +0.075 ns
Power                         26.37 mW at 140 MHz and 30.14 mW at 160 MHz on the workload,
                              against 26.02 and 29.74 mW (+1.3%); static drop 0.15% and 0.17%
Cells and masks               every layer differs: a new netlist, placement and routing
Views                         new netlist, GDS, timing models, parasitics and SDC files
============================  ===============================================================

Runs
~~~~

===  ============================================  =============================================
Run  What                                          Result
===  ============================================  =============================================
41   testbench checks and mutant draws on the      bench passed at both grades; every draw
     RTL with ECO 2                                equals run 38's ECO 2 draw
42   reset-tree trace, the RTL with ECO 2 on       release 2.1's flow flagged two nets; the
     release 2.1's flow, then the fixed trees      fixed trees none, ``SIGNOFF PASS`` at 160 MHz
43   record of a28c421                             ``SIGNOFF PASS`` at both levels, every step
                                                   of ``make signoff`` passed in 44 minutes
44   release of 4be7422                            ``SIGNOFF PASS`` at both levels (30 checks
                                                   each), record 21 of 21 each, every step
                                                   passed in 30 minutes, final DEF equal to
                                                   run 43's
===  ============================================  =============================================

CI (``.ci/run``) passed in 870 s from a clean clone of 1cc84c8 with an empty HOME, its two
lanes side by side: the testbench at both grades with coverage and mutants, the planted
faults of the case sets, the unit tests, the lockstep against release 2.2 and its planted
fault, the flow through placement and its equivalence checks, the early sign-off of both
levels with its planted failure, the floorplan check, and the layout on to GDS with the
crosstalk flags and their planted flag.

Release 2.3 (testbench)
-----------------------

Release 2.3 changes the testbench, its vector sets and their notes, and nothing of the
design: the RTL, constraints, flow, ECO 2's RTL patch and script, the layouts, GDS and
views are release 2.2's, and ``make signoff`` builds both final DEFs byte for byte equal
to release 2.2's. A chip built for release 2.2 has nothing to check again.

Mutant draws with seeds other than the default had left changes that no run caught, and
seed 5 caught only 80% of the whole design's draw. The testbench now carries:

- the ``holds`` set (34 shots), played by the ``segments`` run: crowded window ends among
  the first five windows with more windows a few beats later, ends in the last beats of
  the shot, long regions, windows clamped to start 2000 at every end lane and below 1,024,
  and heads whose threshold saturates, then a shot whose last beat comes 1,000 cycles late;
- the ``fits`` set (16 shots), played by the ``config`` run: amplitude guesses that round
  to 0, ``SIGMA_INIT`` next to ``SIGMA_MIN``, skipped updates that would move the width,
  every bit length of the width sum from 1 to 35, widths that give the divider a remainder
  just below its divisor, and amplitude sums of 28 to 31 bits;
- a model of the bank that each shot takes, checked against ``STATUS`` bits 1:0 in every
  run, with the rule written into the interface note (Shot acceptance);
- a stall on the last waiting word (``stream``), exact FIFO fills at which a header or a
  record must wait (``stall``), a clear at the last edge of a core reset (``counters``),
  and ``rst_n`` alone inside the noise estimate's reread (``reset_core``, ``reset_both``).

The specification now says when a header and a record may enter the FIFO and that 518
words can wait for a stalled sink (Records and back-pressure, Output FIFO). Every survivor
of the default draw and of seeds 1 to 10 has a row in the testbench note's mutant table,
with the test that catches it or the reason why no port can show it (run 38). Seeds 6 and 9
still draw 25 and 24 of 30 in the whole design, below the 85% bar, with a written reason
for every survivor. The default draw, which sign-off uses, catches 29 of 30 and 18 of 20 at
all four levels, and line and branch coverage are 98.96% and 98.36% (run 39).

===  ============================================  =============================================
Run  What                                          Result
===  ============================================  =============================================
38   mutant draws, default and seeds 1 to 10, at   seed 5 from 80% to 96.7%; seeds 6 and 9 at
     both 140 MHz levels, before and after the     83.3% and 80%, every survivor with a reason
     tests
39   ``--record --only bench,coverage,mutants``    bench, coverage and mutants passed at all
     at all four levels, on 15deb47                four levels; ``runs/signoff.csv`` unchanged
40   release of c7e8c6c                            ``SIGNOFF PASS`` at all four levels, record
                                                   21 of 21 each, 79 minutes, final DEFs equal
                                                   to release 2.2's
===  ============================================  =============================================

CI (``.ci/run``) passed in 1,063 s from a clean clone of c3851e8 with an empty HOME. It
runs the new planted faults as ``make bench-bad`` (258 s), and the two-lane runs of
``make unit-tests`` list the ``segments`` and ``stall`` runs as misses beside ``stream``,
since the new scenarios make them fail the full-rate check with two lanes too.

Release 2.2 (ECO 2)
-------------------

Changes
~~~~~~~

Release 2.2 is ECO 2, a functional change made on the metal layers alone on the final
layout of release 2.1. A shot whose first 128 samples are flat, such as the ADC's test
pattern or a dark input on one code, had a MAD of 0, so its threshold equalled the mean,
every sample one code above the mean was marked, and the segmenter filled the shot with
windows on single-code steps. The threshold is now the mean plus K times max(MAD, 0x0010)
/ 16, a floor of 1.0 code. The header keeps the measured MAD and carries the floored
threshold, and ``ID`` reads 0x4657_4303 (version 3). A shot whose MAD is 0x0010 or more
gives the same records in the same cycles as in release 2.1.

Release 2.1's RTL, testbench, vector sets and flow stay as they are, so ``make`` still
builds release 2.1's database. The change is written as three patches in ``eco/eco2``
(specification, interface note and model; RTL; testbench, vectors and their notes), which
``make eco2-src`` applies to a copy under ``build/eco2/src``, and as the ECO script
``eco/eco2/eco2.tcl``, which the router runs on release 2.1's ``5_final.odb``. The script
finds every object by query and maps the floor onto 39 spare cells in 8 of the 40
clusters (Runs 34 to 36: ECO 2 on release 2.1's layout). Two sign-off levels judge the
one ECO database, ``kampala_fwc_eco2`` at 140 MHz and ``kampala_fwc_160_eco2`` at
160 MHz, with the limits of each grade's base and a frozen table against release 2.1's
final layout.

What a chip built for release 2.1 must check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ===============================================================
Item                          Release 2.2 against release 2.1
============================  ===============================================================
Floorplan, outline, pins      unchanged: the same cells in the same places, the same pin
                              shapes and order, the abstract equal to release 1.2's
Masks                         Metal1 to Metal5 and Via1 to Via4 differ, every other layer is
                              release 2.1's (``make eco2-masks``)
``cfg_clk`` pin window        0.205 ns late and 0.094 ns early in both grades, met at every
                              corner on the ECO's extraction
Timing budgets                unchanged; setup and hold as release 2.1 (below)
Power and drop                within 0.02% of release 2.1 at both grades
``ID``                        0x4657_4303; software that reads the version must accept 3
Views                         new netlist, GDS, timing models, parasitics and SDC files from
                              ``make eco2-views``
============================  ===============================================================

Runs
~~~~

===  ============================================  =============================================
Run  What                                          Result
===  ============================================  =============================================
33   release 2.1's RTL with the normalized-sum     the register comparison fails the same 50
     gates back, scratch build                     registers; the netlist is not at fault
34   ECO script on run 32's database, six          from -3.003 ns to the base's own slack at
     layouts and a sign-off trial at 160 MHz       160 MHz
35   record of d0e92b1                             ``SIGNOFF PASS`` at all four levels, every
                                                   step of ``make signoff`` passed in 127
                                                   minutes
36   release of a19e310                            ``SIGNOFF PASS`` at all four levels (30 and
                                                   32 checks), record 21 of 21 each, 74
                                                   minutes, final DEFs equal to run 35's
===  ============================================  =============================================

CI (``.ci/run``) passed in 791 s from a clean clone of 180a5da with an empty HOME, its two
lanes side by side. It runs ECO 2's testbench at both grades with coverage and mutants of
the patched sources, its lockstep against release 2.1, and the early sign-off of all four
levels, ECO 2's on the patched RTL's synthesized netlist (Run 37: every level in CI). The
release's RTL, testbench, layout and sign-off figures are unchanged by it.

Figures
~~~~~~~

.. list-table:: Release 2.1 against ECO 2 (run 35, sign-off)
   :header-rows: 1

   * - Figure
     - 2.1 at 140 MHz
     - ECO 2 at 140 MHz
     - 2.1 at 160 MHz
     - ECO 2 at 160 MHz
   * - Setup slack, func, slow, typ, fast (ns)
     - +1.077, +2.269, +2.656
     - +1.077, +2.269, +2.656
     - +0.184, +1.376, +1.763
     - +0.184, +1.376, +1.763
   * - Hold slack, slow, typ, fast (ns)
     - +0.175, +0.120, +0.070
     - +0.175, +0.120, +0.070
     - +0.175, +0.120, +0.070
     - +0.175, +0.120, +0.070
   * - Power on the workload, typical (mW)
     - 26.019
     - 26.023
     - 29.739
     - 29.744
   * - Static drop (mV)
     - VDD 1.86, VSS 1.55
     - VDD 1.86, VSS 1.55
     - VDD 2.12, VSS 1.77
     - VDD 2.12, VSS 1.77
   * - Mean ``clk`` and ``cfg_clk`` arrival, slow (ns)
     - 1.556, 1.577
     - 1.557, 1.578
     - 1.556, 1.577
     - 1.557, 1.578
   * - Mean ``clk`` and ``cfg_clk`` arrival, fast (ns)
     - 0.664, 0.669
     - 0.664, 0.669
     - 0.664, 0.669
     - 0.664, 0.669
   * - Signal wire length (um)
     - 3,046,811
     - 3,059,449
     - the same layout
     - the same layout
   * - Cells added, removed, moved, resized
     - none (the base)
     - 0, 0, 0, 0
     - none (the base)
     - 0, 0, 0, 0

ECO 2 was the first metal-only change on the spare cells of releases 2.0 and 2.1. Its
nets keep at least +0.225 ns of setup slack at slow at 160 MHz, and its longest net,
the low-MAD select to four mux2 cells (771.3 um, from the cluster's ``sg13g2_inv_4``),
has a stage delay of 0.237 ns at slow, within the spare reach of 0.3125 ns.
801 spare cells stay free for a later change, and 32 clusters are untouched.

Rebuilding
~~~~~~~~~~

Release 2.2 is rebuilt from its commit as every release is (Rebuilding a release). Its
``make signoff`` builds release 2.1's database from the RTL first and ECO 2 on it, and
signs off all four levels.

Release 2.1
-----------

Changes
~~~~~~~

Release 2.1 takes the block's power down by more than a quarter at both grades, on the
outline, pins, pin order and function of release 2.0. The RTL changes only in how
registers and SRAMs are enabled and clocked:

- The fit lane's enable registers reloaded their own values through hold multiplexers in
  more than 95% of the cycles. They now sit behind 39 new clock gates (1,315 flops), each
  enabled by exactly the load condition of release 2.0.
- Each SRAM's read enable follows its memory enable (``A_REN`` is ``A_MEN`` and not
  ``A_WEN``), so an idle macro draws no clock power.

The plan is in the specification (KAMPALA-FWC specification, Power) and the floorplan
note (Floorplan, Clock gates of release 2.1). Its review found five serious and five
minor faults, and each was fixed in the text first (Design review, Power release 2.1, P1
to P10).

We measured before changing (``make power-breakdown``, ``runs/power/release20_140.txt``)
and took each class of change on a layout of its own (Run 23: power recovery of release
2.1). At 140 MHz the solver's one-cycle registers saved 3.75 mW, the divider and
accumulator 1.11 mW, the lane's job and result registers with the solver's free-running
operand registers 3.14 mW, and the SRAM read enables 2.40 mW.

The function at the ports is shown three ways. The locked testbench and the model pass
unchanged. A four-state lockstep simulation of release 2.0's RTL against 2.1's compares
every output in every cycle (``make lockstep``, 30 runs with six seeds on each vector set,
a set of fewer than twelve shots played again until twelve were sent), and it fails on a
planted one-cycle enable delay. The placed netlist is proved equivalent to the RTL, with a
planted fault in the new SRAM read enable found.

The gated branches moved the clock roots. The flow now balances ``cfg_clk`` 60 ps later
than ``clk`` on its estimate and pads the ``clk`` to ``cfg_clk`` crossings by 0.10 ns more
in hold repair. That brought the two means back within 50 ps and widened the ``cfg_clk``
pin window beyond release 2.0's on both sides. The first record of the release (run 26)
left the mean ``clk`` latency at slow at 1.659 ns, above the 1.6 ns of the 160 MHz plan.
The three largest fit-pipe stage gates (321 to 429 registers) had four buffer levels below
them, and the tree builder balanced every other branch to them (``make gate-branches``).
The tree step now splits each gate of more than 200 registers into copies of at most 160
with the gate's inputs. The mean fell to 1.556 ns and the functional spread from 0.213 to
0.175 ns (Floorplan, Clock roots, and Runs 30 to 32: clock gate copies in release 2.1).

The clock balance offset of 60 ps (``clock_balance_offset`` in ``flow/settings.tcl``) is a
figure of the 2.1 clock tree. It was calibrated on one run, run 25, where extraction added
112 ps to ``clk`` and 36 ps to ``cfg_clk``, and it was not tuned again for the gate copies,
after which the ``cfg_clk`` mean ended 21 ps after ``clk`` at slow (run 31). It must be
measured again whenever the gated branches change. The reason for the offset is given in
the integration note (`Integration notes, Clocks <integration.rst#clocks>`_).

Runs
~~~~

===  ============================================  =============================================
Run  What                                          Result
===  ============================================  =============================================
23   41 gates through the flow at 160 MHz, each    the power of each class above, the 2.0
     class of change on a layout of its own        breakdown and its ranked causes
24   record of 9bcce4e at 160 MHz                  failed only sign-off's register comparison,
                                                   and the normalized sums' two gates were
                                                   taken out
25   record of d8de599, 39 gates, 2.0 clock roots  ``SIGNOFF PASS`` in both grades, means 83 ps
                                                   apart at slow, pin window 0.162 ns late and
                                                   0.059 ns early
26   record of 50d535b, balanced roots and padded  ``SIGNOFF PASS`` in both grades (29 checks),
     crossings                                     mean ``clk`` latency 1.659 ns at slow
27   release of 1a76a06                            ``SIGNOFF PASS`` in both grades (30 checks),
                                                   final DEF equal to run 26's
28   paths at the ends of the ``clk`` spread on    tightest +0.092 ns of hold at fast
     run 27's layout
29   lockstep, six seeds on each vector set        30 of 30 runs pass, the planted enable delay
                                                   stops all 30
30   gate copies on the 2.1 netlist                mean ``clk`` latency 1.556 ns, spread
                                                   0.175 ns
31   record of 9d4972e, the gate copies            ``SIGNOFF PASS`` in both grades (29 checks),
                                                   every step of ``make signoff`` passed in
                                                   63 minutes
32   release of 703f7b2                            ``SIGNOFF PASS`` in both grades (30 checks),
                                                   record 21 of 21, 35 minutes, final DEF
                                                   equal to run 31's
===  ============================================  =============================================

Run 27 released the first layout, without the gate copies. Its mean ``clk`` latency broke
the plan, so runs 31 and 32 recorded and released the release again, and 703f7b2 replaced
1a76a06 (Runs 26 and 27: record and release of release 2.1). In run 32 the own checks
passed on the final netlist (7 of 7) and their planted faults were found (6 of 6), the pin
window passed in both grades, and the hand-off views were checked and equal to release
1.2's abstract in outline, pins and pin shapes. ``runs/signoff_report.txt`` holds its
verdict lines. CI (``.ci/run``) passed in 876 s from a clean clone of 31ceeeb with an empty
HOME.

Figures
~~~~~~~

.. list-table:: Release 2.0 against release 2.1 (run 22 for 2.0, run 31 for 2.1, sign-off)
   :header-rows: 1

   * - Figure
     - 2.0 at 140 MHz
     - 2.1 at 140 MHz
     - 2.0 at 160 MHz
     - 2.1 at 160 MHz
   * - Power on the workload, typical (mW)
     - 36.07
     - 26.02
     - 41.22
     - 29.74
   * - Clock network, SRAMs (mW)
     - 9.20, 2.84
     - 6.82, 0.73
     - 10.52, 3.24
     - 7.80, 0.83
   * - Setup slack, func, slow, typ, fast (ns)
     - +1.059, +2.203, +2.630
     - +1.077, +2.269, +2.656
     - +0.166, +1.310, +1.737
     - +0.184, +1.376, +1.763
   * - Hold slack, slow, typ, fast (ns)
     - +0.247, +0.142, +0.078
     - +0.175, +0.120, +0.070
     - +0.247, +0.142, +0.078
     - +0.175, +0.120, +0.070
   * - Standard-cell area (um2), utilization
     - 918,562, 53.98%
     - 901,388, 53.32%
     - the same layout
     - the same layout
   * - Static drop, VDD, VSS (mV)
     - 2.16, 1.40
     - 1.86, 1.55
     - 2.47, 1.60
     - 2.12, 1.77
   * - Flops behind a clock gate
     - 4,894 of 6,984 (70.1%), 82 gates
     - 6,208 of 6,984 (88.9%), 121 gates (127 cells)
     - the same layout
     - the same layout
   * - Mean ``clk`` latency at slow, functional spread (ns)
     - 1.541, 0.212
     - 1.556, 0.175
     - the same layout
     - the same layout
   * - ``cfg_clk`` pin window, late and early (ns)
     - 0.180, 0.062
     - 0.205, 0.094
     - the same
     - the same

The power of each grade holds at the workload's shot rate, one shot every 4,000 ``clk``
cycles, which is 35 kHz at 140 MHz and 40 kHz at 160 MHz. Hold does not depend on the
period, so both grades read the same hold slack.

The power fell by 10.05 mW at 140 MHz and by 11.48 mW at 160 MHz, 27.9% in both grades.
The clock network fell from 9.20 to 6.82 mW at 140 MHz, because the fit lane's gated
registers and their branches stop between jobs. The SRAMs fell from 2.84 to 0.73 mW,
because an idle SRAM now has all its enables low. The workload's energy fell from
10,219 nJ in release 2.0 to 7,373 nJ (run 31), and sign-off's typical leakage on the
workload from 12.78 to 12.63 uW. The release's own figures are in the integration note
(Integration notes, Power).

Against release 2.0 the ``cfg_clk`` pin window is wider on both sides, the worst recovery
slack at slow fell from +3.58 to +3.49 ns at 160 MHz and from +4.47 to +4.38 ns at
140 MHz (runs 21 and 20 against run 31), and scan shift keeps +29.61 ns of setup and
+0.070 ns of hold against +29.58 and +0.078 ns (run 21). The SRAM clock pins get ``clk``
0.41 to 0.87 ns ahead of the flip-flop mean at slow, against 0.36 to 0.82 ns.

Rebuild
~~~~~~~

Release 2.1 is commit 703f7b2: ``git checkout 703f7b2`` and ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone (Rebuilding a release). Run 32 took 35 minutes.

For a chip built for release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===========================================================================
Item            What to check
==============  ===========================================================================
Pins            Nothing. ``make views-lef-compare`` found the outline, the 491 pins in
                their order and the 529 pin shapes of release 1.2 (runs 26 and 31).
Floorplan       Nothing. The chip keeps its floorplan, its supply grid and its clock pins.
Pin window      Nothing. 0.205 ns late and 0.094 ns early (run 31) contains release 2.0's
                0.180 and 0.062 ns, and release 1.2's 0.150 and 0.092 ns.
ID              Nothing. 0x4657_4302 as in release 2.0, and the function at every port is
                release 2.0's.
Power           Lower: 26.02 mW at 140 MHz and 29.74 mW at 160 MHz (run 31). The drop left
                to the chip's grid is given in Integration notes, TopMetal2 grid.
Timing budgets  The port budgets are unchanged, but the cells and wires inside changed, so
                the chip takes the 2.1 netlist, GDS, timing models, parasitics and SDC of
                its grade (Hand-off views).
==============  ===========================================================================

Release 2.0
-----------

Changes
~~~~~~~

Release 2.0 takes ECO 1 of release 1.2 into the RTL (the ``SATURATED`` bit in word 10 of
the window record, ``STATUS.SATURATION_SEEN`` and ``ID`` 0x4657_4302) and adds a 160 MHz
speed grade (``clk`` 6.25 ns, ``cfg_clk`` 12.5 ns) on release 1.2's outline, pins and pin
order. One layout serves both grades. It is built against 160 MHz and signed off at
160 MHz (``signoff/kampala_fwc_160.toml``) and at the specification's 140 MHz
(``signoff/kampala_fwc.toml``) on the same final database. Both functional constraint
files come from one source (``constraints/func_mode.sdc``, with the period set by
``func_140.sdc`` or ``func_160.sdc``). The RTL was not changed for timing.

What changed in the layout:

- Every signal pin stands fixed at the place, layer and size of release 1.2's abstract,
  and ``make views-lef-compare`` finds the 2.0 abstract equal to 1.2's in outline, pins,
  pin order and pin shapes (Floorplan, Pins).
- The upper row of the waveform buffer has an 80 um passage without rows, and placement
  is routability-driven. Global routing ends 3 tracks over the adjusted capacity on 3
  gcell edges, against 382 in release 1.2 (Global-route overflow at the upper waveform
  row).
- The spare cells are sized for the reach at 6.25 ns: 40 clusters of 21 cells on a 260 um
  grid, 10,451 um2 (1.1% of the cells), every free point within 261 um of a cluster
  against 280 um.
- The clock tree is built of ``sg13g2_buf_4`` and ``sg13g2_buf_8``, and the ``cfg_clk``
  root is balanced within 25 ps on the estimate. The two means must lie within 50 ps on
  extraction, against 100 ps up to release 1.2. The mean ``clk`` latency at slow is
  1.541 ns, and the two clocks' means lie 48 ps apart at slow, 35 ps at typical and 22 ps
  at fast (Run 20: the 160 MHz grade on the outline of release 1.2).
- The design review of the 160 MHz plan found three serious and three minor faults, each
  fixed in the specification or the plan (Design review, The 160 MHz grade, G1 to G6).

The pins were fixed because the abstract of the first 160 MHz layout (commit c425b52)
failed the comparison with release 1.2's. Its outline, pin list, list order, directions,
uses, supply straps and obstructions were those of release 1.2, but 458 of the 489 signal
pins had other shapes. Every pin stayed on its edge and within its interface's region, and
none left its pair of layers:

======================================  =====  ==========  ==========  =================
Ports                                   Edge   Pins moved  New layer   Largest move (um)
======================================  =====  ==========  ==========  =================
``adc_data``, ``adc_valid``,            west   94 of 98    34          50.40
``adc_shot_start``
``ir_in_data``                          west   98 of 98    47          46.20
``ir_out_data``                         east   98 of 98    47          47.04
``m_axis_*``                            north  65 of 67    31          33.60
``s_axil_*``                            north  83 of 106   32          78.72
Clocks, resets, scan and test           north  20 of 22    13          52.80
======================================  =====  ==========  ==========  =================

All moves were along the edge. 204 of the moved pins changed layer within their pair, 11
of them in place (``clk`` and ``cfg_clk`` from Metal2 to Metal4, for example). At that
commit the floorplan still placed the pins with ``place_pins`` inside each interface's
region and left the choice of slots to the netlist, and the netlist of release 2.0
differs (ECO 1 in the RTL, synthesis at 160 MHz instead of 140 MHz).

Runs
~~~~

- Run 20 closed the grade in layouts a to n. Layout n is the layout of the release (Run
  20: the 160 MHz grade on the outline of release 1.2).
- Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 0137eeb. It took
  50 minutes, and both grades ended in ``SIGNOFF PASS`` with 29 checks. Its view check
  stopped on one table value that a second extraction had rounded the other way, and the
  check now allows each number to differ by 1% or 0.5 ps.
- Run 22 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of edec80e, the
  release. It took 31 minutes, and both grades ended in ``SIGNOFF PASS`` with 30 checks,
  with the lock compared and every main figure within 2% of ``signoff.csv``.

In both runs the own checks passed on the final netlist (7 of 7), their planted faults
were found (6 of 6) and the pin-window check passed in both grades. In run 22 the
hand-off views were checked and equal to release 1.2's abstract in pins and outline. Every
view check passed at all three corners, the slow model agreed with the one written at
140 MHz, and ``make views-bad`` reported its eight failures. The slow SPEF left 800
drivers without parasitics, none of them with a load, and the slow model had 489 pins and
932 arc sets. Both runs rebuilt run 20's final layout byte for byte (Runs 21 and 22:
release 2.0).

Figures
~~~~~~~

.. list-table:: Release 1.2 against release 2.0 (runs 16 and 17 for 1.2, run 21 for 2.0, sign-off)
   :header-rows: 1

   * - Figure
     - 1.2 base
     - 1.2 ECO 1
     - 2.0 at 140 MHz
     - 2.0 at 160 MHz
   * - Setup slack, func, slow, typ, fast (ns)
     - +0.716, +2.207, +2.627
     - +0.674, +2.207, +2.626
     - +1.059, +2.203, +2.630
     - +0.166, +1.310, +1.737
   * - Hold slack, slow, typ, fast (ns)
     - +0.177, +0.110, +0.058
     - +0.177, +0.110, +0.058
     - +0.247, +0.142, +0.078
     - +0.247, +0.142, +0.078
   * - Power on the workload, typical (mW)
     - 34.9
     - 34.9
     - 36.1
     - 41.2
   * - Static drop, VDD, VSS (mV)
     - 1.80, 1.41
     - 1.80, 1.41
     - 2.16, 1.40
     - 2.47, 1.60
   * - Standard cells placed, area (um2)
     - 53,304, 900,851
     - the same cells
     - 54,472, 918,562
     - the same layout
   * - Utilization of the core, final
     - 53.3%
     - 53.3%
     - 53.98%
     - 53.98%
   * - Mean ``clk`` latency at slow, and ``cfg_clk``'s offset (ns)
     - 1.563, -0.095
     - as the base
     - 1.541, -0.048
     - 1.541, -0.048
   * - ``clk`` flip-flop spread at slow, functional and spare (ns)
     - 0.192 in all
     - as the base
     - 0.212, 0.156
     - 0.212, 0.156
   * - Global routing over the adjusted capacity (tracks)
     - 382
     - as the base
     - 3
     - 3
   * - ``cfg_clk`` pin window, late and early (ns)
     - 0.150, 0.092
     - as the base
     - 0.180, 0.062
     - 0.180, 0.062
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

Hold does not depend on the period, so both grades read the same hold slack and the same
``cfg_clk`` pin window, which the crossings' hold slack at the fast corner sets. The power
of the 160 MHz grade is that of the same workload at the faster clock, and the static drop
follows it. The pin window of 0.180 ns late and 0.062 ns early was measured on layout n
(run 20), and ``make pin-window`` passed with it in run 22.

The functional flops spread over 0.212 ns at slow (1.427 to 1.639 ns, run 20), between a
context bank's mean copy and the noise estimator's accumulator, and the spare flops over
0.156 ns. Both ends were gated branches. ``make skew-paths`` gave +0.121 ns of setup into
the late end at slow in the 160 MHz grade, and +0.279 ns of hold at slow and +0.084 ns at
fast out of the early end (run 20).

The block leaked 59.34 uW at the slow corner (run 20, layout n). The chip's TopMetal2 grid
could drop 33.5 mV on VDD and 34.4 mV on VSS at 160 MHz (run 21), and 33.8 mV and 34.6 mV
at 140 MHz (run 20), before the block reached 3% per rail.

Open at release
~~~~~~~~~~~~~~~

These items were open at release 2.0 and have since been closed or restated:

- The functional ``clk`` flops spread over 0.212 ns at slow, above the 0.131 ns of release
  1.1. The reasons for keeping it are in the floorplan note (Floorplan, Clock roots).
- Global routing ended 3 tracks over the adjusted capacity, on three single-track gcell
  edges that keep free tracks. A flat adjustment did not reach zero either.
- The equivalence check's planted fault at the first NAND of the placed netlist ended
  undecided within its budget and was a listed miss (``make equiv-bad-gate``). A port
  buffer turned into an inverter was found (``make equiv-bad``).
- The ``cfg_clk`` pin window's early side was 0.062 ns (0.092 ns in release 1.2). Padding
  the crossings' hold would widen it, at the cost of hold cells that the 54.0% utilization
  had no room for.
- The layout tool's crosstalk estimate flagged one leaf net of the ``cfg_clk`` reset tree
  at placement (``reset0_tree_1``), and no net at a later stage.
- ECO 1 was not replayed on the spare cells of the 160 MHz grade.

Rebuild
~~~~~~~

Release 2.0 is commit edec80e: ``git checkout edec80e`` and ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone rebuild it from the RTL to its signed-off GDS
and views (run 22).

For a chip built for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===========================================================================
Item            What to check
==============  ===========================================================================
Pins            Nothing. The 2.0 abstract has release 1.2's outline, pins, pin order and
                pin shapes (run 22).
Floorplan       Nothing. The chip keeps its floorplan.
Pin window      The early side narrowed from 0.092 to 0.062 ns, so the chip must check its
                ``cfg_clk`` pin against the 2.0 window.
ID              0x4657_4302, as in the ECO 1 level of release 1.2 (the base read
                0x4657_4301). The record and ``STATUS`` carry ECO 1's bits.
Power           36.1 mW at 140 MHz against 34.9 mW, and 41.2 mW at 160 MHz (runs 21 and
                16).
Timing budgets  Unchanged at 140 MHz. At 160 MHz the external delays stay in ns, so the
                time left inside the block shrinks by 0.893 ns at every ``clk`` port and by
                1.786 ns at the AXI4-Lite ports (KAMPALA-FWC specification, Speed grades).
                The chip takes the 2.0 views of its grade.
==============  ===========================================================================

A chip that took the ECO 1 views of release 1.2 also keeps its floorplan, and takes the
2.0 views with the constraints of its grade.

Release 1.2 (ECO 1)
-------------------

Changes
~~~~~~~

Release 1.2 is a base layout with spare cells, and ECO 1 made on it as a metal-only change.
The base keeps the RTL and the outline of release 1.1. It adds 28 clusters of 27 spare
cells on a 320 um grid over the free rows (``flow/spares.tcl``), and it takes two
findings of the review of 1.1:

- Repeaters and fixed drivers on the reset trunks. The layout's crosstalk estimate had
  flagged the ``clk`` reset trunk in release 1.1. With the trunk drivers held at their
  cluster centres and every trunk load within 400 um, it flags no reset or clock net at
  any stage, though the worst trunk still couples 199 of its 280 fF (Run 16: release 1.2
  base, spare cells and reset trunks).
- A reason for the early SRAM clock pins, which are useful skew and were kept (Integration
  notes, SRAM clock pins).

ECO 1 adds the ``SATURATED`` bit to word 10 of the window record,
``STATUS.SATURATION_SEEN`` and ``ID`` version 2. Its patches and script are in
``eco/eco1`` at the release commit. Make applies the patches to a copy under
``build/eco1/src``, synthesizes that RTL, and maps the change onto 43 spare cells of the
base's final database by query, with no cell added, removed, moved or resized. Its own
sign-off configuration (``signoff/kampala_fwc_eco1.toml``) freezes the base's cells, fill,
placement, ports, pins, pin order and outline against the base's final DEF.

ECO 1 changes nine masks (Metal1 to Metal5 and Via1 to Via4), because the router routes
the new nets on every signal layer and moved 14 neighbouring nets. Its worst setup path,
+0.674 ns at slow, runs through the new logic. The equivalence check's planted fault sits
in the read decode, since one in the saturation tree was left undecided after 475 s (Run
17: ECO 1 on the release 1.2 base).

Runs
~~~~

- Run 16 signed off the base with 30 checks and DRC with the kit's extra rules clean (Run
  16: release 1.2 base, spare cells and reset trunks).
- Run 17 is ECO 1 on run 16's final database. It passed 30 checks and failed only
  ``record``, because ``runs/signoff.csv`` had no row for the ECO level yet.
- Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 6a23d9e. It took
  58 minutes and ended in ``SIGNOFF PASS`` for both levels.
- Run 19 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 4290f26, the
  release. It took 28 minutes and ended in ``SIGNOFF PASS`` for ``kampala_fwc`` and
  ``kampala_fwc_eco1``.

In runs 18 and 19 the lock was compared, the own checks passed on both final netlists
(7 of 7) and their planted faults were found (6 of 6), the ECO's equivalence with the
patched RTL was proved and its planted fault found, and the hand-off views of both levels
were checked. Their final layouts are those of runs 16 and 17 byte for byte (Runs 18 and
19: release 1.2). CI passed from a clean clone of 93fa1c1 with an empty HOME in 858 s.

Figures
~~~~~~~

.. list-table:: Release 1.1 against the 1.2 base and ECO 1 (runs 15, 16 and 17, sign-off unless named)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2 base
     - ECO 1
   * - Setup slack, func, slow, typ, fast (ns)
     - +0.657, +2.339, +2.710
     - +0.716, +2.207, +2.627
     - +0.674, +2.207, +2.626
   * - Hold slack, slow, typ, fast (ns)
     - +0.209, +0.112, +0.043
     - +0.177, +0.110, +0.058
     - +0.177, +0.110, +0.058
   * - Static drop, VDD, VSS (mV)
     - 2.09, 1.60
     - 1.80, 1.41
     - 1.80, 1.41
   * - Power on the workload, typical (mW)
     - 35.0
     - 34.9
     - 34.9
   * - Standard cells placed, area (um2)
     - 52,015, 885,939
     - 53,304, 900,851
     - the same cells
   * - Spare cells, area, in use
     - none
     - 756, 10,465 um2 (1.2%), 0
     - 756, 43 in use
   * - Spare-cell leakage, typical (uW), power on the workload (mW)
     - none
     - 0.146 of 12.40, 0.346
     - as the base
   * - Utilization of the core, final
     - 52.7%
     - 53.3%
     - 53.3%
   * - ``clk`` flip-flop skew, slow (ns)
     - 0.131
     - 0.192
     - 0.192
   * - ``cfg_clk`` pin window, late and early (ns)
     - 0.125, 0.104
     - 0.150, 0.092
     - as the base
   * - Masks changed against the base
     - -
     - -
     - Metal1 to Metal5, Via1 to Via4
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The spare cells leak 0.146 uW of the base's 12.40 uW at typical, and their 56 flops, which
run on the free clock, take 0.346 mW of the workload's power (sign-off's power report of
run 16). The ``clk`` flops spread over 0.192 ns at slow, with a cluster of spare flops at
the late end. The base took 34.90 mW on the workload at 140 MHz and leaked 57.39 uW at the
slow corner, and its worst recovery slack at slow was +4.53 ns (run 16).

The view sessions of run 16, on the SPEF of each corner and the functional constraints
without driving cells, gave the block's own slack below, the figures of the flow's final
report. Sign-off found +0.716, +2.207 and +2.627 ns of setup slack and +0.177, +0.110 and
+0.058 ns of hold slack on the same layout (Hand-off views, How they are made).

.. list-table:: Slack of the view sessions, run 16
   :header-rows: 1

   * - Corner
     - Cell and SRAM libraries
     - Setup (ns)
     - Hold (ns)
   * - slow
     - ``slow_1p08V_125C``
     - +0.563
     - +0.135
   * - typ
     - ``typ_1p20V_25C``
     - +2.210
     - +0.095
   * - fast
     - ``fast_1p32V_m40C`` / ``m55C``
     - +2.606
     - +0.054

On the views of run 16, before the grades had checks of their own, every check passed at
all three corners. Each SPEF annotated every driver that had a load, and the 700 drivers
without parasitics were the open outputs of the spare gates (in release 1.0, 3,617 unused
``Q_N`` pins were left so, and those flops have had no ``Q_N`` since release 1.1). Each
model had 489 pins and 932 arc sets. The views of the base and of ECO 1 are made at commit
4290f26.

Rebuild
~~~~~~~

Release 1.2 is commit 4290f26: ``git checkout 4290f26`` and ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone rebuild its base and ECO 1 from the RTL to
their signed-off GDS and views (run 19).

For a chip built for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===========================================================================
Item            What to check
==============  ===========================================================================
Pins            Nothing. The base's abstract has the pins and obstructions of 1.1, and
                ECO 1's abstract is the base's line for line.
Floorplan       Nothing. The chip keeps its floorplan and takes the 1.2 views, and for the
                ECO the ECO's netlist, timing models, parasitics and GDS.
Pin window      The early side narrowed from 0.104 to 0.092 ns.
ID              0x4657_4301 in the base, as before. ECO 1 reads 0x4657_4302.
Power           34.9 mW against 35.0 mW, of which 0.346 mW in the spare cells (run 16).
Timing budgets  The port budgets of the specification, met as before (runs 16 and 17).
==============  ===========================================================================

Release 1.1
-----------

Changes
~~~~~~~

Release 1.1 recovers standard-cell area on the RTL of release 1.0 (commit 1b75d89) and the
same outline:

- Ties shared by groups of up to eight nearby pins.
- Scan flops without ``Q_N`` where ``Q_N`` drives nothing.
- Buffer trees built on purpose for both resets and ``scan_en``.
- A slew margin that no longer tightens the fanout limit.
- Clock leaves of their own in the through-bus windows, which also cut the ``clk`` skew.

The changes with the class tables of both releases are in Run 12: area recovery for
release 1.1, and the release with its worst paths in Runs 14 and 15: release 1.1.

Runs
~~~~

- Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 48f11f4, and run
  13 released commit 8cb5c05 from a clean clone. CI's floorplan check then found the
  supply pins of the new ties and tree buffers open in the placed DEF of that commit, so it
  is not the release (Run 13: release 1.1).
- Commit b727601 connects them as they are made. Run 14 is ``make signoff
  SIGNOFF_FLAGS=--record`` from a clean clone of b727601. It took 27 minutes and ended in
  ``SIGNOFF PASS`` (29 passed, DRC with the kit's extra rules 0).
- Run 15 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of f461212, the
  release. It took 12 minutes and exited 0, and its final DEF is run 14's byte for byte.

Both runs ended in ``SIGNOFF PASS`` with the lock compared, the own checks passing (7 of
7) and their planted faults found (6 of 6), and the hand-off views checked. CI passed on
b727601 from a clean clone with an empty HOME in 566 s.

Figures
~~~~~~~

.. list-table:: Release 1.0 against 1.1 (runs 11 and 15, sign-off and ``make cell-classes``)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Standard-cell area, final (um2)
     - 965,689
     - 885,939
   * - of which flops, logic
     - 479,009, 325,776
     - 459,555, 325,944
   * - of which ties, delay cells
     - 53,539, 6,733
     - 7,192, 3,738
   * - of which clock tree, reset and scan-enable trees, repair buffers
     - 36,863, 9,753, 51,482
     - 27,760, 11,182, 48,033
   * - Standard cells placed (fill left out)
     - 59,566
     - 52,015
   * - Utilization of the core, final
     - 55.8%
     - 52.7%
   * - Setup slack, func, slow, typ, fast (ns)
     - +0.440, +2.167, +2.598
     - +0.657, +2.339, +2.710
   * - Hold slack, slow, typ, fast (ns)
     - +0.221, +0.122, +0.067
     - +0.209, +0.112, +0.043
   * - ``clk`` skew at the flip-flops, slow (ns)
     - 0.367
     - 0.131
   * - Power on the workload, typical (mW)
     - 39.9
     - 35.0
   * - Leakage, slow, typ, fast (uW)
     - 59.5, 13.3, 30.3
     - 56.5, 12.3, 27.6

The flops spread over 0.131 ns, because each through-bus window has its own leaf buffers
and the tree is built on the extraction rules' estimate (run 15). The ``cfg_clk`` pin
window is 0.125 ns late and 0.104 ns early. The block took 35.03 mW on the workload and
leaked 56.49 uW at the slow corner (run 15).

Rebuild
~~~~~~~

Release 1.1 is commit f461212: ``git checkout f461212`` and ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone rebuild it from the RTL to its signed-off GDS
and views (run 15).

For a chip built for release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===========================================================================
Item            What to check
==============  ===========================================================================
Pins            The pins stay on their edges and in their regions, but most of them moved
                within those, so the chip must take the abstract and views of 1.1.
Floorplan       The outline and the pin regions are release 1.0's.
Pin window      0.125 ns late and 0.104 ns early against 0.114 and 0.146 ns. The early
                side narrowed.
ID              0x4657_4301, as before. The RTL is release 1.0's.
Power           35.0 mW against 39.9 mW on the workload (runs 15 and 11).
Timing budgets  The port budgets of the specification, met as before (run 15).
==============  ===========================================================================

Release 1.0
-----------

Changes
~~~~~~~

Release 1.0 is the first release. Its RTL is that of commit 1b75d89, frozen at ebf6324 and
changed once after the freeze to give every read a defined value (Run 9: defined reads,
the die at 1.6:1 and the ECO stage). Closed in this release:

- the die at 1.6:1 (2062.56 x 1288.98 um) and the locked limits with the planned size of
  about 45,000 cells,
- no open value in the RTL, and an equivalence check that stops on an unlisted one,
- the ECO stage on the routed database,
- the clock roots within 21 ps at sign-off,
- the clock-gating and full-scan figures, and the measured clock, power and outline
  figures of the integration notes,
- the hand-off views, built and checked from the signed-off database.

Runs
~~~~

- Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 5541402, with the
  DRC decks' extra rules. It took 38 minutes and ended in ``SIGNOFF PASS`` (Run 10: whole
  make signoff from a clean clone).
- Run 11 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 4caea15, the
  release. It took 16 minutes and ended in ``SIGNOFF PASS`` with the lock passing and
  ``signoff/pending`` empty, the own checks passing (7 passed) and their planted faults
  found (6 of 6), and the hand-off views checked (Run 11: release 1.0).

Run 11 built the same layout as run 10, byte for byte in the DEF.

Figures
~~~~~~~

================================  ==========================
Sign-off figure, run 11           Value
================================  ==========================
Setup slack, func, slow (ns)      +0.440 (typ +2.167, fast
                                  +2.598)
Hold slack, slow, typ, fast (ns)  +0.221, +0.122, +0.067
Setup slack, shift, slow (ns)     +29.32
Static drop, VDD, VSS             0.30%, 0.17%
Power on the workload (mW)        39.9
Utilization of the core, final    55.8%
================================  ==========================

The ``clk`` flops spread over 0.367 ns at slow. The block took 39.94 mW on the workload
and leaked 59.46 uW at the slow corner. The crossings allowed ``cfg_clk`` to reach its
pin up to 0.114 ns after or 0.146 ns before the matching ``clk`` edge. Run 11 was the first
layout whose pin window was checked, at the fast corner only.

Rebuild
~~~~~~~

Release 1.0 is commit 4caea15: ``git checkout 4caea15`` and ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone rebuild it from the RTL to its signed-off GDS
and views (run 11). At that commit the sign-off reads its open items from
``signoff/pending``, which is empty. A later rebuild of that commit's flow with ``make
final`` from a clean clone gave run 10's final DEF byte for byte.

No chip was built for an earlier release.
