Run 23: power recovery of release 2.1
======================================

Release 2.0 spent 36.07 mW at 140 MHz and 41.22 mW at 160 MHz on the workload (sign-off
``power_mw``, typical, run 22). Release 2.1 had to take 10% off at both grades on the same
outline, pins and function. This record covers the breakdown that decided the changes, the
changes class by class, and the checks of the function. Run 24 is the sign-off record of
the result and run 25 the release.

Where the power went
--------------------

``make power-breakdown`` groups sign-off's power table by cell class and by unit, with the
share of workload cycles for which each clock gate is open and the share of cycles in which
each register on the free-running clock changes (``runs/power/release20_140.txt`` and
``release20_160.txt``). At 140 MHz:

==================================  ========  ==========================================
Group                               mW        Note
==================================  ========  ==========================================
Flops on the free-running clock     13.14     2,090 flops, 1,445 of them in the fit lane
Clock tree buffers                  8.99
Flops behind a gate                 6.60      4,894 flops behind 82 gates
Logic and buffers                   4.28
SRAMs                               2.84      selected in 8.6% (waveform) and 1.9% (FIFO)
                                              of the cycles
Clock gates                         0.21
Leakage                             0.01
==================================  ========  ==========================================

By unit the fit solver led with 5.58 mW, then the fit pipe (5.18), the through bus (3.90),
the waveform buffer (2.63) and the fit lane's control (1.62). The causes, ranked by the
power they held:

1. Enable registers of the fit lane on the free clock (about 6 mW with the flops' share of
   the tree). Each solver register loads in one of the 41 solver cycles and holds through
   a multiplexer otherwise, so its bits change in 0.1% to 4% of the cycles while its clock
   pin toggles in all of them. The job and result registers load once per job.
2. The SRAMs' idle state. ``A_REN`` was held high whenever a macro was not writing, so an
   idle macro sat in the Liberty state with read enable and no memory enable.
3. Free-running operand registers of the solver (multiplier products, operand picks,
   normalized sums, the phase shift register), 1.6 mW, loading in every cycle whether a
   product was due or not.
4. The through bus, 3.9 mW, whose three stages must take new data in every cycle. Nothing
   can be gated there without changing the ports.
5. The fit pipe's 18 stage gates are open in 29% of the cycles, which is the share in
   which a sample moves, so that part is already at its floor.

The router's own power report on the same activity and extraction (``scripts/power_report.tcl``)
agrees with sign-off on the clock network (9.197 against 9.200 mW), the logic (4.25
against 4.28) and the SRAMs (2.838 in both), and reads the flops 5.9 mW lower (13.8
against 19.7 mW), all of it internal power. With the same toggle rates and duties
annotated, the two engines weight the flops' state-dependent internal power differently
(one flop: 3.05 against 3.82 uW). We ranked and judged by sign-off's figures.

Changes, class by class
-----------------------

Each class went into the RTL as its own commit, and each was measured on a full layout of
its own (the flow to GDS at four threads, then ``signoff run --only power`` at 140 MHz).
The figures build on each other:

=====  ===========================================================  ========  =======
Step   Change                                                       mW        Change
=====  ===========================================================  ========  =======
2.0    Release 2.0 (run 22)                                         36.07
A      Solver registers of one solver cycle and parameter updates,  32.31     -3.75
       25 gates, 762 flops
B      Divider steps and the accumulator, 4 gates, 144 flops        31.21     -1.11
C      Job, cycle count, read request, latency and result           not       
       registers of the lane, 6 gates, 254 flops                    measured
D      C and the free-running solver registers, 6 gates, 222 flops  28.07     -3.14
E      SRAM read enable with the memory enable                      25.67     -2.40
=====  ===========================================================  ========  =======

Step C stopped in the clock tree stage: the ``cfg_clk`` root balance ended 34 ps from the
``clk`` mean on the estimate, over its 25 ps tolerance, after the pair search of its last
two cells. Its power is therefore counted together with step D. The release netlist (E
with the phase register's enable leaving out its last, unread bit) balanced with two
cells (``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_8``, 22 ps on the estimate). A search over
all three cells of step C was not tried.

Two gates of step D came out again before the release. A first sign-off of the complete
netlist (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 9bcce4e, run 24)
passed every check of the 160 MHz grade but one:

::

    FAIL  rtl          5 of 6 items passed, 629 s
            fail registers: 50 of 6948 registers' next states differ from the RTL:
            gen_lane[0].u_fit_lane.u_solver.normal_far[0], ...normal_far[1],
            ...normal_value_q[0][0], ... and 45 more

The 50 registers are the normalized sums and the ``far`` flags of their shift distances,
behind the gates enabled in solver cycles 1 to 5 and 0 to 4. The equivalence check proved
the same placed netlist equivalent to the RTL, so the netlist differs from the RTL only in
states that the design does not reach. We tried two builds, each through the flow and
``signoff run --only rtl`` at 160 MHz. With the default branches of the sums and the
distances written as the last data branch (no value of their own when no cycle selects
them), the same 50 registers differed. With the two gates taken out, the check passed
(7 of 7). The release keeps the registers on the free clock, 39 gates in all, and gives up
about 0.4 mW at 140 MHz (their share in the 2.0 report). Why synthesis gives them other
next states outside their load cycles was not found.

The clock-gate classes took the sequential power from 19.74 to 13.92 mW and the clock
network from 9.20 to 7.02 mW. The read enable took the SRAMs from 2.84 to 0.73 mW. No
operand isolation was added, since the free-running registers in front of the multiplier
are now gated themselves.

Synthesis before and after (``make synth``, 6.25 ns):

=================================  ==========  ==========
Figure                             2.0         2.1
=================================  ==========  ==========
Cells                              46,204      44,792
Area (um2)                         1,205,837   1,194,909
Flops                              6,944       6,944
Clock gates                        82          123
=================================  ==========  ==========

Each gate replaced the hold multiplexers of its group, so the logic shrank by more than the
41 gates added (39 in the release).

Function
--------

- The locked testbench, its vectors and the model pass unchanged (``make test``, both
  grades, fit latency 18, fit cycles 2,642).
- ``make lockstep`` runs release 2.0's RTL against 2.1's on every vector set with random
  register traffic, sink stalls and each reset alone and together, comparing every output
  port in every cycle: 10 of 10 passed. ``make lockstep-bad`` delays a fit-pipe stage
  gate's enable by one cycle, and every run stopped on a port difference.
- ``make equiv``: the placed netlist is equivalent to the 2.1 RTL. A planted fault in the
  SRAM read enable (held high on one macro) is found in 32 s. A solver clock gate held open
  ends undecided after 455 s, because only a trace through a whole fit from reset would show
  it at a port or a macro pin. It stays a listed miss. Release 2.0's other listed miss, the first NAND of the placed netlist turned into a NOR, is found on the 2.1 netlist (run 26).
  Pairing registers one to one, which would find it at once, is refused with the spare
  flops in the netlist.
- ``make test`` drew 54 mutants: 29 of 30 caught in the design and 18 of 20 in the control
  logic, with the same three survivors as 2.0 (``tests/bench/README.rst``).

Layout trial
------------

The 41-gate netlist through the flow at eight threads (the layout of run 24) gave at placement
-0.798 ns against -1.090 ns for 2.0 on the flow's 160 MHz estimate, 51.9% utilization
against 52.4%, and global routing 5 tracks over the adjusted capacity on five single-track
edges beside the upper waveform row (2.0: 3). Sign-off's timing and power of that layout:

=========================================  ===========  ===========
Figure                                     140 MHz      160 MHz
=========================================  ===========  ===========
Power on the workload (mW)                 25.75        29.43
Clock network (mW)                         6.96         7.96
SRAMs (mW)                                 0.73         0.83
Setup slack, func, slow, typ, fast (ns)    +1.134,      +0.241,
                                           +2.251,      +1.358,
                                           +2.654       +1.761
Hold slack, slow, typ, fast (ns)           +0.266,      +0.266,
                                           +0.130,      +0.130,
                                           +0.069       +0.069
=========================================  ===========  ===========

Clock roots after the gates
---------------------------

The 39-gate netlist was signed off at both grades in run 25 (``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of d8de599): ``SIGNOFF PASS`` for
``kampala_fwc_160`` (29.76 mW) and ``kampala_fwc`` (26.04 mW), own checks 7 of 7 and
their planted faults 6 of 6. Its integration figures broke two limits that release 2.0
held:

::

    mean clk 1.674 cfg_clk 1.591 difference 0.083
    pin_skew 140 cfg_clk_late 0.162 cfg_clk_early 0.059

The root balance step had left the two means 7 ps apart on its estimate, and extraction
added 112 ps to ``clk`` and 36 ps to ``cfg_clk`` (release 2.0: 81 and 47 ps). The window
follows the crossings' hold slack at fast. The flow now balances ``cfg_clk`` 60 ps later
than ``clk`` on the estimate and pads the ``clk`` to ``cfg_clk`` crossings by 0.10 ns more
in hold repair (floorplan note, Clock roots). We stopped run 25 before its hand-off views
and took the same netlist through the changed flow, then ``signoff run --only slack`` at
140 MHz and ``make integration-figures-140 clock-arrivals-140`` on it:

==========================================  ===============  ===============
Figure                                      Run 25           Trial
==========================================  ===============  ===============
Mean ``clk``, ``cfg_clk`` at slow (ns)      1.674, 1.591     1.659, 1.660
Means apart at slow, typ, fast (ps)         83, 73, 57       0, 13, 14
Pin window, late and early (ns)             0.162, 0.059     0.201, 0.081
Functional ``clk`` spread at slow (ns)      0.235            0.213
Setup at slow, 140 MHz (ns)                 +0.984           +1.068
Utilization                                 53.40%           53.5%
==========================================  ===============  ===============

The mean ``clk`` latency at slow stays above the 1.6 ns of the 160 MHz plan (1.541 ns in
2.0). The gated branches carry one more cell each, and the port budgets count from the
mean, so the cost is the derate on the longer tree (about 3 ps a path). Run 26 is the
record of this layout.

