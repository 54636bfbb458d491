Run 20: the 160 MHz grade on the outline of release 1.2
=======================================================

Release 2.0 takes ECO 1 into the RTL and is laid out against the 160 MHz grade of the
specification (``clk`` 6.25 ns, ``cfg_clk`` 12.5 ns) on release 1.2's outline, pins and pin
order. Run 20 is the series of layouts that led there, built with ``make final`` at eight
threads from the committed flow of each step, with sign-off's timing checks of the 160 MHz
grade (``signoff run signoff/kampala_fwc_160.toml --only ...``) on the layouts that decided
something, and two whole sign-offs of both grades on layout h. The letters below name the
layouts in order. The last one, layout n, is the layout of release 2.0, which run 21
rebuilt and signed off from a clean clone.

Synthesis at 6.25 ns gave 46,204 cells (45,472 without buffers) and 6,944 registers,
against 45,064 cells at 7.143 ns for release 1.2, and reported the clock met with 0.12 ns
to spare on its own estimate. No RTL was changed for timing.

Layouts
-------

Setup is at the slow corner and hold at the fast one. "Flow" is the flow's own final
report, on its extraction; "sign-off" is sign-off's extraction at 160 MHz where it was
run. Overflow is the last global route's count of tracks over the adjusted capacity.

===  ================================================  ======  ======  ======  =====  ======
     Change                                            Setup   Setup   Hold    Util.  Over-
                                                       flow    sign-                  flow
                                                               off
===  ================================================  ======  ======  ======  =====  ======
a    Release 1.2 flow with the 160 MHz constraints     0.087   0.146   0.063   53.9   423
b    Spares at 6.25 ns, spare flops on existing        0.095   --      --      53.9   407
     leaves after the tree, roots within 50 ps
c    b with the tree builder's skew bounded to 0.1 ns  -0.001  --      --      54.1   --
e    b, spare flops only on flop leaves, passage       0.091   --      --      53.9   101
f    e with every pin at its release 1.2 place         0.105   --      --      54.0   1,027
h    f with routability-driven placement               0.169   0.250   0.072   53.8   5
i    h, spare flops back on the tree builder's leaves  0.165   0.184   0.065   53.9   4
k    i with a tree of buf_4 and buf_8                  0.172   0.209   0.074   54.0   1
n    k with the root balance within 25 ps              0.056   0.166   0.078   53.98  3
===  ================================================  ======  ======  ======  =====  ======

Layouts d (e without the passage), g (a
region adjustment, see ``runs/run20_route_overflow.rst``), j (i with the tree builder's
skew on purpose set to zero, which built the same tree) and l and m (runs that changed the
spare mix and the root tolerance, whose placement came out at 54.2% and whose balance
step stopped 51 ps apart) were not taken further.

Cause and fix
-------------

- Timing. Layout a met 160 MHz at sign-off (+0.146 ns) with the flow as it stood. At
  placement the fit stages ranged from -0.096 ns (s15, the solver's multiplier products
  ``s15_p_rr``) to +3.529 ns (s02), and timing-driven placement and repair after the tree
  met every stage. The worst endpoints of layout n after the tree and after the repair on
  extracted wires are the solver's multiplier products
  (``u_solver.u_multiplier.product_low`` and ``product_high``, +0.06 ns in the flow's own
  report). No useful skew or RTL change was needed.
- Worst paths at sign-off, 160 MHz, slow. Layout a: from the solver's phase register
  ``u_solver.phase[1]`` to ``u_solver.normal_value_q[1][17]``, +0.146 ns. Layout n (and
  run 21): from ``u_solver.x_pick[2]`` through the solver's multiplier to
  ``u_solver.u_multiplier.product_low[29]``, +0.166 ns. Both lie in the solver, whose
  stages are the tightest of the pipe after repair.
- Spare cells. The reach at 6.25 ns is 280 um, and 40 clusters of 21 cells hold
  10,451 um2, about what 28 clusters of 27 cells held at 140 MHz. The farthest free point
  lies 261 um from a cluster centre.
- Spare flops. Hung on existing leaves after the tree (layout b), half of them found a
  leaf with a free load only 100 to 836 um away. The whole sign-off of layout h failed the
  clock-slew limit at typical on 44 pins (223.67 ps against 150 ps, at
  ``spare_08_sdfrbpq_1_1``), and the functional flops spread over 0.301 ns. In layout b
  some had also landed on the SRAMs' early leaves (port skew 0.739 ns against 0.5 ns).
  From layout i the tree builder places their leaves again, and the spare flops lie
  within the functional spread.
- Pins. The pin placer had moved 458 of 489 signal pins once the RTL changed. From layout
  f every pin stands fixed at its release 1.2 place, and ``make views-lef-compare``
  finds the abstract equal to release 1.2's in outline, pins, order and shapes.
- Global routing. See ``runs/run20_route_overflow.rst``: the upper waveform row got an
  80 um passage without rows, and from layout h placement is routability-driven, which
  stopped the units from spreading over both sides of the row.
- Clock tree. Leaves of ``sg13g2_buf_2`` with one or two loads were the late end of the
  spread. Without them (layout k) the mean ``clk`` latency at slow fell from 1.753 to
  1.519 ns and the functional spread from 0.263 to 0.208 ns. Bounding the tree builder's
  skew (layout c) also balanced the SRAM clock pins to the flops, which cost setup and
  hold buffers.
- Clock roots. With a 50 ps tolerance on the estimate, layout k ended 59 ps apart on
  extraction. Layout n balances within 25 ps on the estimate, with buffers as candidates
  and a pair search for the last two cells, and ends 48 ps apart at slow.

Layout n at sign-off's extraction
---------------------------------

From ``signoff run signoff/kampala_fwc_160.toml --only clocks,slack,electrical`` on
layout n (all three checks passed) and ``make clock-arrivals`` and ``make skew-paths`` on
its SPEF files:

==========================================  ===========================================
Figure                                      Layout n
==========================================  ===========================================
Setup, func, slow / typ / fast at 160 MHz   +0.166 / +1.310 / +1.737 ns
Hold, func, slow / typ / fast               +0.247 / +0.142 / +0.078 ns
Mean ``clk`` latency, slow                  1.541 ns (1.563 in run 16)
Clock means, ``clk`` against ``cfg_clk``    48 ps at slow, 35 ps at typical, 22 ps at fast
Functional ``clk`` flops, spread at slow    0.212 ns (1.427 to 1.639 ns)
Spare flops, spread at slow                 0.156 ns (1.459 to 1.615 ns)
Functional spread at fast                   0.130 ns
Largest clock slew at typical               56.7 ps
Utilization                                 53.98% (918,562 um2 of cells)
Global routing                              3 tracks over on 3 gcell edges
==========================================  ===========================================

The functional spread at slow stays above the 0.131 ns of release 1.1. Its ends are two
gated branches, the noise estimator's accumulator (late) and a context bank's mean copy
(early). The accumulator's input paths are its tightest (+0.121 ns on our own timing of
the same extraction), so its late clock helps them, and the early mean copies keep
+0.279 ns of hold at slow and +0.084 ns at fast on their outputs. The floorplan note gives
the reasons for keeping the spread.

Area by cell class
------------------

``make cell-classes`` on release 1.2's final layout and on layout i (um2):

==============================  ==========  ==========  ==========
Class                           1.2         layout i    change
==============================  ==========  ==========  ==========
flops                           459,466     459,838     +372
logic                           326,088     338,516     +12,428
tie cells                       8,390       8,586       +196
delay cells                     3,139       2,426       -713
clock-tree buffers              26,693      25,650      -1,043
reset-tree buffers              3,870       4,387       +517
repair buffers and inverters    50,966      53,463      +2,497
spare cells                     10,465      10,451      -14
total                           900,851     915,113     +14,262
==============================  ==========  ==========  ==========

Most of the growth is logic from synthesis at 6.25 ns. Layout n's clock tree of larger
buffers costs 1,448 um2 more than layout i, which takes the block to 53.98%, within the
54.0% of the target.

Not checked
-----------

- Each layout is one placement draw. Small changes moved the placement and with it the
  utilization by up to 0.4 points (layouts l and m).
- The functional spread of 0.131 ns was not reached (above).
- ECO 1 was not replayed on the spare cells of the 160 MHz grade.
