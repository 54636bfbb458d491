Layout runs
===========

Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.21 ns of setup
uncertainty; hold is the worse of the slow and fast corners with 0.05 ns. Placement and
clock-tree figures use wire estimates, routing and final figures extracted wires.
Overflow is the global router's count of tracks over the adjusted capacity. Area is the
utilization of the core by cells and SRAMs. From run 9 on, the routing row is before the
repair on extracted wires and the ECO row after it.

===  ============================  ==========  =========  ========  ========  ========  =====  ======
Run  RTL                           Stage       WNS (ns)   TNS (ns)  Hold      Overflow  DRC    Area
===  ============================  ==========  =========  ========  ========  ========  =====  ======
1    stand-in netlist              placement   -0.03      -0.03     -0.64     n/a       n/a    28.3%
2    first full RTL                placement   -0.18      -31.6     -0.61     n/a       n/a    54.1%
3    reset synchronizers kept      placement   -0.53      -97.5     -0.66     n/a       n/a    54.3%
3                                  clock tree  +0.22      0         +0.05     n/a       n/a    56.4%
3                                  routing     -1.08      -10.3     -0.10     15,388    0      56.0%
4    tree of b4faaec               placement   +0.25      0         -0.65     n/a       n/a    54.2%
4                                  clock tree  +0.36      0         +0.01     n/a       n/a    55.5%
4                                  routing     +0.18      0         +0.07     331       0      55.7%
4                                  final       +0.18      0         +0.07     331       0      55.7%
5    tree of f587abf               placement   +0.09      0         -0.67     n/a       n/a    54.2%
5                                  clock tree  +0.45      0         +0.01     n/a       n/a    55.6%
5                                  routing     +0.47      0         +0.06     390       0      55.9%
5                                  final       +0.47      0         +0.06     390       0      55.9%
5                                  sign-off    +0.65      0         +0.06     n/a       0      55.9%
6    tree of ebf6324               placement   +0.26      0         -0.66     n/a       n/a    54.1%
6                                  final       +0.64      0         +0.06     349       0      55.9%
6                                  sign-off    +0.81      0         +0.07     n/a       0      55.9%
7    balanced roots, longest fit   placement   +0.30      0         -0.69     n/a       n/a    54.1%
7                                  clock tree  +0.50      0         +0.00     n/a       n/a    55.5%
7                                  routing     +0.51      0         +0.05     331       0      55.9%
7                                  final       +0.51      0         +0.05     331       0      55.9%
7                                  sign-off    +0.33      0         +0.06     n/a       0      55.9%
8    balanced roots, closest fit   placement   +0.31      0         -0.65     n/a       n/a    54.0%
8                                  clock tree  +0.51      0         +0.03     n/a       n/a    55.5%
8                                  routing     +0.30      0         +0.05     370       0      56.0%
8                                  final       +0.30      0         +0.05     370       0      56.0%
8                                  sign-off    +0.53      0         +0.07     n/a       0      56.0%
9    defined reads, die 1.6:1      placement   +0.38      0         -0.66     n/a       n/a    54.1%
9                                  clock tree  +0.62      0         +0.04     n/a       n/a    55.5%
9                                  routing     +0.62      0         +0.06     364       0      55.9%
9                                  ECO         +0.55      0         +0.05     n/a       0      55.9%
9                                  final       +0.55      0         +0.05     364       0      55.9%
9                                  sign-off    +0.72      0         +0.05     n/a       0      55.9%
10   rebalanced roots, clean       placement   +0.38      0         -0.66     n/a       n/a    54.1%
10                                 clock tree  +0.60      0         +0.04     n/a       n/a    55.5%
10                                 routing     +0.38      0         +0.06     378       0      55.8%
10                                 ECO         +0.33      0         +0.06     n/a       0      55.8%
10                                 final       +0.33      0         +0.06     378       0      55.8%
10                                 sign-off    +0.44      0         +0.07     n/a       0      55.8%
11   release of 4caea15            final       +0.33      0         +0.06     378       0      55.8%
11                                 sign-off    +0.44      0         +0.07     n/a       0      55.8%
12   shared ties, planned trees    placement   +0.30      0         -0.66     n/a       n/a    51.4%
12                                 clock tree  +0.52      0         +0.05     n/a       n/a    52.4%
12                                 routing     +0.56      0         +0.06     397       0      52.7%
12                                 ECO         +0.56      0         +0.05     n/a       0      52.7%
12                                 final       +0.56      0         +0.05     397       0      52.7%
12                                 sign-off    +0.49      0         +0.05     n/a       0      52.7%
13   release of 8cb5c05            final       +0.56      0         +0.05     397       0      52.7%
13                                 sign-off    +0.49      0         +0.05     n/a       0      52.7%
14   supplies of new cells joined  placement   +0.30      0         -0.66     n/a       n/a    51.4%
14                                 clock tree  +0.52      0         +0.05     n/a       n/a    52.4%
14                                 routing     +0.53      0         +0.06     395       0      52.7%
14                                 ECO         +0.52      0         +0.05     n/a       0      52.7%
14                                 final       +0.52      0         +0.05     395       0      52.7%
14                                 sign-off    +0.66      0         +0.04     n/a       0      52.7%
15   release of f461212            final       +0.52      0         +0.05     395       0      52.7%
15                                 sign-off    +0.66      0         +0.04     n/a       0      52.7%
16   spare cells, trunk repeaters  placement   +0.22      0         -0.68     n/a       n/a    51.9%
16                                 clock tree  +0.69      0         +0.05     n/a       n/a    53.0%
16                                 routing     +0.60      0         +0.06     382       0      53.3%
16                                 ECO         +0.56      0         +0.05     n/a       0      53.3%
16                                 final       +0.56      0         +0.05     382       0      53.3%
16                                 sign-off    +0.72      0         +0.06     n/a       0      53.3%
17   ECO 1 on run 16               ECO 1       +0.56      0         +0.05     n/a       0      53.3%
17                                 sign-off    +0.67      0         +0.06     n/a       0      53.3%
18   record of 6a23d9e, base       final       +0.56      0         +0.05     382       0      53.3%
18                                 sign-off    +0.72      0         +0.06     n/a       0      53.3%
18   record, ECO 1                 ECO 1       +0.56      0         +0.05     n/a       0      53.3%
18                                 sign-off    +0.67      0         +0.06     n/a       0      53.3%
19   release of 4290f26, base      final       +0.56      0         +0.05     382       0      53.3%
19                                 sign-off    +0.72      0         +0.06     n/a       0      53.3%
19   release, ECO 1                ECO 1       +0.56      0         +0.05     n/a       0      53.3%
19                                 sign-off    +0.67      0         +0.06     n/a       0      53.3%
20   2.0 at 160 MHz, layout a      placement   -0.10      -0.22     -0.65     n/a       n/a    52.4%
20                                 clock tree  +0.20      0         +0.05     n/a       n/a    53.5%
20                                 routing     +0.23      0         +0.05     423       0      53.9%
20                                 final       +0.09      0         +0.05     423       0      53.9%
20                                 sign-off    +0.15      0         +0.06     n/a       n/a    53.9%
20   2.0 at 160 MHz, layout n      placement   -1.09      -10.4     -0.62     n/a       n/a    52.4%
20                                 clock tree  +0.26      0         +0.05     n/a       n/a    53.8%
20                                 routing     -0.47      -7.04     +0.06     3         0      54.0%
20                                 ECO         +0.06      0         +0.06     n/a       0      54.0%
20                                 final       +0.06      0         +0.06     3         0      54.0%
20                                 sign-off    +0.17      0         +0.08     n/a       n/a    54.0%
21   record of 0137eeb, 160 MHz    sign-off    +0.17      0         +0.08     3         0      54.0%
21   record of 0137eeb, 140 MHz    sign-off    +1.06      0         +0.08     3         0      54.0%
22   release of edec80e, 160 MHz   sign-off    +0.17      0         +0.08     3         0      54.0%
22   release of edec80e, 140 MHz   sign-off    +1.06      0         +0.08     3         0      54.0%
23   2.1 trial, 41 gates           placement   -0.80      -7.03     -0.69     n/a       n/a    51.9%
23                                 final       +0.08      0         +0.06     5         0      53.6%
24   record of 9bcce4e, 160 MHz    sign-off    +0.24      0         +0.07     5         0      53.6%
25   record of d8de599, 39 gates   placement   -0.32      -5.56     -0.65     n/a       n/a    51.6%
25                                 clock tree  +0.25      0         +0.05     n/a       n/a    53.1%
25                                 routing     -0.41      -6.81     +0.06     10        0      53.4%
25                                 final       +0.06      0         +0.06     10        0      53.4%
25                                 sign-off    +0.09      0         +0.03     n/a       0      53.4%
26   record of 50d535b, 160 MHz    placement   -0.32      -5.56     -0.65     n/a       n/a    51.6%
26                                 clock tree  +0.23      0         +0.05     n/a       n/a    53.1%
26                                 routing     +0.18      0         +0.06     7         0      53.5%
26                                 ECO         +0.07      0         +0.06     n/a       0      53.5%
26                                 final       +0.07      0         +0.06     7         0      53.5%
26                                 sign-off    +0.17      0         +0.07     7         0      53.5%
26   record of 50d535b, 140 MHz    sign-off    +1.07      0         +0.07     7         0      53.5%
31   record of 9d4972e, 160 MHz    placement   -0.32      -5.56     -0.65     n/a       n/a    51.6%
31                                 clock tree  +0.18      0         +0.05     n/a       n/a    53.1%
31                                 routing     +0.10      0         +0.06     5         0      53.3%
31                                 ECO         +0.07      0         +0.06     n/a       0      53.3%
31                                 final       +0.07      0         +0.06     5         0      53.3%
31                                 sign-off    +0.18      0         +0.07     5         0      53.3%
31   record of 9d4972e, 140 MHz    sign-off    +1.08      0         +0.07     5         0      53.3%
34   ECO 2 try 1, 160 MHz          ECO         -3.00      -25.27    +0.06     n/a       0      53.3%
34   ECO 2 try 5, 160 MHz          ECO         +0.07      0         +0.06     n/a       0      53.3%
34   ECO 2 try 6, 160 MHz          sign-off    +0.18      0         +0.07     n/a       0      53.3%
35   record of d0e92b1, 160 MHz    final       +0.07      0         +0.06     5         0      53.3%
35                                 sign-off    +0.18      0         +0.07     5         0      53.3%
35   record of d0e92b1, 140 MHz    sign-off    +1.08      0         +0.07     5         0      53.3%
35   ECO 2 of d0e92b1, 160 MHz     ECO         +0.07      0         +0.06     n/a       0      53.3%
35                                 sign-off    +0.18      0         +0.07     n/a       0      53.3%
35   ECO 2 of d0e92b1, 140 MHz     sign-off    +1.08      0         +0.07     n/a       0      53.3%
36   release of a19e310, 160 MHz   sign-off    +0.18      0         +0.07     5         0      53.3%
36   release of a19e310, 140 MHz   sign-off    +1.08      0         +0.07     5         0      53.3%
36   ECO 2 of a19e310, 160 MHz     sign-off    +0.18      0         +0.07     n/a       0      53.3%
36   ECO 2 of a19e310, 140 MHz     sign-off    +1.08      0         +0.07     n/a       0      53.3%
42   ECO 2 in the RTL, 2.1's flow  placement   -0.36      -8.27     -0.68     n/a       n/a    51.8%
42                                 clock tree  +0.26      0         +0.05     n/a       n/a    53.4%
42                                 routing     +0.25      0         +0.06     6         0      53.8%
42                                 ECO         +0.15      0         +0.06     n/a       0      53.8%
42   reset trees, 847e549          placement   -0.39      -6.34     -0.66     n/a       n/a    51.8%
42                                 clock tree  +0.18      0         +0.05     n/a       n/a    53.5%
42                                 routing     +0.22      0         +0.05     7         0      53.9%
42                                 ECO         +0.08      0         +0.06     n/a       0      53.9%
42                                 sign-off    +0.17      0         +0.07     7         0      53.9%
43   record of a28c421, 160 MHz    placement   -0.39      -6.34     -0.66     n/a       n/a    51.8%
43                                 clock tree  +0.18      0         +0.05     n/a       n/a    53.5%
43                                 routing     +0.22      0         +0.05     10        0      53.9%
43                                 ECO         +0.11      0         +0.06     n/a       0      53.9%
43                                 final       +0.11      0         +0.06     10        0      53.9%
43                                 sign-off    +0.19      0         +0.08     10        0      53.9%
43   record of a28c421, 140 MHz    sign-off    +1.09      0         +0.08     10        0      53.9%
44   release of 4be7422, 160 MHz   sign-off    +0.19      0         +0.08     10        0      53.9%
44   release of 4be7422, 140 MHz   sign-off    +1.09      0         +0.08     10        0      53.9%
===  ============================  ==========  =========  ========  ========  ========  =====  ======

Runs 1 to 3 and 5 to 8 decided the flow and are described in their own notes. Runs 7
and 8 are the RTL of ebf6324 with the ``cfg_clk`` root delayed behind the clock tree and
the scan outputs driven directly. Run 5 is the reference for the outline in
``doc/floorplan.rst``, whose figures are now run 12's. The
sign-off rows are the project's sign-off on the final layout at all three corners and
both modes. Run 8 passed every sign-off check of the layout. Run 10 is the whole
``make signoff`` from a clean clone, which passed, and its figures are recorded in
``signoff.csv``. Run 11 is the release run with the release bars, which built the same
layout as run 10. Run 12 is release 1.1's recovery of cell area on the same RTL and
outline, run as ``make signoff --record`` from a clean clone (``run12_area_recovery.rst``),
and run 13 released that layout. CI then found supply pins open in its placed DEF, and
runs 14 and 15 recorded and released the corrected layout as release 1.1
(``run15_release.rst``). Run 16 is the release 1.2 base with spare cells and repeaters on
the reset trunks (``run16_spares.rst``), and run 17 is ECO 1 on its final database, whose
row is the ECO script's own report of the patched layout (``run17_eco1.rst``). Run 17
failed ``record`` alone, since ``signoff.csv`` had no row for the ECO level yet. Runs 18
and 19 recorded and released both levels from clean clones as release 1.2, with the
final layouts of runs 16 and 17 byte for byte (``run19_release.rst``). Run 20 is release
2.0's closure at 160 MHz, whose rows give its first layout and its last, and whose WNS is
at the 6.25 ns period (``run20_grade160.rst``). Its routing rows are the estimate of global
routing, which reads about 0.5 ns worse than the extraction that follows, and its
sign-off rows come from sign-off's timing checks alone. Runs 23 to 26 are release 2.1 (``run23_power.rst``): run 23's rows are the first
netlist with 41 gates through the flow at 160 MHz, run 24 signed it off and failed only the
register comparison, run 25 signed off the 39-gate netlist with the 2.0 clock roots, and
run 26 recorded the layout with the balanced roots and padded crossings. Run 30 tried
the clock gate copies on the same netlist, and run 31 recorded that layout, which run 32
released (``run31_gate_copies.rst``). Run 33 is a scratch build of release 2.1's RTL with the
normalized-sum gates back, for the register comparison alone (``run33_gate_compare.rst``).
Runs 34 to 36 are ECO 2 on release 2.1's layout (``run34_eco2.rst``): run 34's rows are
the ECO script's first and fifth layouts, whose ECO row is the script's own report on the
router's extraction, and the sign-off trial of its sixth. Run 35 recorded the base, whose
final DEF equals run 31's byte for byte, and ECO 2 on it, and run 36 released both. An ECO
reroutes only its touched nets incrementally, so its rows have no overflow of their own. Run 37
is no layout run: it adds the early sign-off of every level and coverage and mutants of
ECO 2's sources to CI, with review draws of mutants (``run37_ci_levels.rst``). Run 38 is no
layout run either: it answers every mutant that draws with seeds 1 to 10 left, with a test
or a reason, and gives each seed's figures before and after (``run38_mutant_draws.rst``).
Run 39 recorded the new testbench's figures, ``--record --only bench,coverage,mutants`` at
all four levels, and run 40 released it as release 2.3 from a clean clone. Run 41 is no
layout run: it drew the mutants check's default and seeds 1 to 10 on the RTL that carries
ECO 2 (Run 41: testbench checks and mutant draws at the head). Run 42 traced the reset-tree nets that the crosstalk
estimate flagged and fixed the trees (Run 42: reset trees that the crosstalk estimate does not flag): its first rows are the
RTL with ECO 2 on release 2.1's flow, the next the fixed trees, whose sign-off row is the
160 MHz level. Run 43 recorded release 3.0 and run 44 released it
(Runs 43 and 44: release 3.0). Runs 45 to 47 add no rows: run 45 developed the read guard of two
fit lanes, which leaves the one-lane netlist unchanged, and runs 46 and 47 recorded and
released release 3.1 with release 3.0's final DEF byte for byte (Runs 45 to 47: the read
guard of two fit lanes).
