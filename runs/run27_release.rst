Runs 26 and 27: record and release of release 2.1
==================================================

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 50d535b, placed
beside the project's folder so that the lock was compared, with an empty build folder.
Run 27 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 1a76a06 in the
same way. Both build the layout from the RTL to GDS at eight threads. Run 23 is the
development record of the release (``run23_power.rst``).

This is the record of release 2.1's first layout. Its mean ``clk`` latency at slow was
1.659 ns, above the 1.6 ns of the plan, and the release was recorded and released again
with clock gate copies in runs 31 and 32 (``run31_gate_copies.rst``), whose layout is the
release's.

Run 26
------

Both grades signed off (``runs/signoff_report.txt`` has the verdict lines of run 27)::

    SIGNOFF PASS kampala_fwc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kampala_fwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record rows of both levels went into ``runs/signoff.csv`` (0f55c7d). The own checks
passed 7 of 7 and their planted faults failed 6 of 6 as intended. The run then stopped at
``make equiv-bad-gate``: the first NAND of the placed netlist turned into a NOR, a listed
miss that release 2.0's equivalence check left undecided, was found not equivalent on the
2.1 netlist, and the target failed as it did whenever a listed miss was found. The target
now passes only when the fault is found (1a76a06). The remaining steps (``make pin-window
skew-paths views views-lef-compare cell-classes power-breakdown``) were run by hand in the
same clone and passed:

::

    pin_window 140 cfg_clk_late 0.201 cfg_clk_early 0.081 worst 0.000 (fast late clk cfg_clk hold) passed
    pin_window 160 cfg_clk_late 0.201 cfg_clk_early 0.081 worst 0.000 (fast late clk cfg_clk hold) passed
    check: views of slow pass
    lef_compare: build/views/kampala_fwc.lef has the outline, the 491 pins in their order and
      the 529 pin shapes of the abstract of release 1.2 (make views at commit 4290f26)
    PASS cell_classes: Final 52692 cells, 906046 um2 without fill, decap and SRAMs

Power before and after
----------------------

At 140 MHz on the workload (``runs/power/release20_140.txt`` from run 22 and the
breakdown of run 26, both written by ``make power-breakdown``; ``runs/power/release21_140.txt``
now holds run 31's, whose groups lie within 0.06 mW of these):

===================================  ========  ========
Group (mW)                           2.0       2.1
===================================  ========  ========
Flops on the free-running clock      13.14     6.76
Flops behind a gate                  6.60      7.50
Clock tree buffers                   8.99      6.54
Clock gates                          0.21      0.31
Logic and buffers                    4.28      4.22
SRAMs                                2.84      0.73
Leakage                              0.01      0.01
Total (sign-off ``power_mw``)        36.07     26.06
===================================  ========  ========

By unit the fit solver fell from 5.58 to 1.34 mW, the fit lane's control from 1.62 to
0.43 mW, the waveform buffer from 2.63 to 0.86 mW (its SRAMs) and the output FIFO from
0.67 to 0.33 mW. The clock network (sign-off's ``clock_power_mw``) fell from 9.20 to
6.85 mW at 140 MHz and from 10.52 to 7.83 mW at 160 MHz. The through bus (3.95 mW) and
the fit pipe (5.17 mW) did not change. At 160 MHz the total fell from 41.22 to 29.78 mW.

Of the 121 clock gates, 84 are open in less than 5% of the workload's cycles and the median
is open in 0.6%. The 33 gates of the solver are open in at most 24% of the cycles (the
phase register's gate, open while the solver runs). The lane's cycle counter gate is the
most open, in 66% of the cycles, the share in which a job is in flight. The largest
registers left on the free clock are the through bus's three stages (98 bits each, new
data in a quarter of the cycles), the solver's normalized sums (about 0.3 mW, run 23) and
the packer's fit clock (16 bits, a count in every cycle).

The router's own report on the same activity reads 21.94 mW against sign-off's 26.06 mW at
140 MHz (25.07 against 29.78 at 160 MHz), again lower in the flops' internal power only.

Timing
------

==========================================  ===============  ===============
Figure (ns)                                 2.0 (run 22)     2.1 (run 26)
==========================================  ===============  ===============
Setup, 160 MHz, slow, typ, fast             +0.166, +1.310,  +0.175, +1.374,
                                            +1.737           +1.755
Setup, 140 MHz, slow, typ, fast             +1.059, +2.203,  +1.068, +2.267,
                                            +2.630           +2.648
Hold, slow, typ, fast                       +0.247, +0.142,  +0.217, +0.135,
                                            +0.078           +0.069
Scan shift, setup and hold                  +29.58, +0.078   +29.58, +0.069
==========================================  ===============  ===============

The worst setup path at slow in the 160 MHz grade runs from the fit pipe's accumulator
(``u_pipe.s17_acc_mm[5]``) to the solver's shift distance (``normal_distance[1][2]``),
+0.175 ns. The worst hold path at fast starts at a spare flop (``spare_20``) and ends at the
fit pipe's ``s17_acc_rr[18]``, +0.069 ns. The flow's own stages (``runs/table.rst``) gave
-0.32 ns at placement on its 160 MHz estimate, +0.23 ns after the clock tree, +0.18 ns at
global routing and +0.07 ns after the ECO repair on its extraction.

Area
----

``make cell-classes`` on the final layouts of release 2.0 (run 22) and 2.1 (run 26), in um2:

==============================  ==========  ==========  ==========
Class                           2.0         2.1         change
==============================  ==========  ==========  ==========
flops                           460,037     457,532     -2,505
logic                           335,691     319,773     -15,918
clock gates                     2,529       3,732       +1,203
tie cells                       8,600       8,593       -7
delay cells                     3,465       2,607       -858
clock-tree buffers              33,895      37,984      +4,089
reset-tree buffers              3,959       4,391       +432
scan-enable tree buffers        9,186       9,302       +116
repair buffers and inverters    50,747      51,674      +927
spare cells                     10,451      10,451      0
total                           918,562     906,046     -12,516
==============================  ==========  ==========  ==========

The hold multiplexers that the gates replaced gave back 15,918 um2 of logic, against 1,203
um2 of new gates and 4,089 um2 of clock buffers for the branches below them. The
utilization fell from 53.98% to 53.50%, which leaves 0.5 points to the 54.0% limit. The
spare cells are 1.2% of the cell area.

Routing
-------

Global routing ended 7 tracks over the adjusted capacity on seven single-track gcell edges
(2.0: 3), six beside the upper waveform row at x 583 to 634 um and y 288 to 382 um, where
the waveform buffer's read registers fan out, and one at x 1044 um, y 1073 um. Detailed
routing cleared them, and the router's DRC and sign-off's routing check found nothing.

Run 27
------

The release run took 35 minutes and ended with exit code 0. Both grades signed off with the
record compared (``runs/signoff_report.txt``)::

    SIGNOFF PASS kampala_fwc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s

Its final DEF is run 26's byte for byte (sha256 da8762d43a43...), so every figure above
holds for the release. Every step of ``make signoff`` passed: own checks 7 of 7 and their
planted faults 6 of 6, the clock-arrival, integration-figure and pin-window planted faults,
the pin window of both grades (0.201 ns late, 0.081 ns early), the views at all three
corners with their planted faults, the abstract equal to release 1.2's, the cell classes
and the power breakdown. The equivalence check found the NAND planted fault not
equivalent and left the open clock gate undecided after 450 s, its listed miss.

Not checked
-----------

- The paths at the new ends of the ``clk`` spread (``u_axil_clear.level_seen`` and
  ``u_out_fifo.head_slot``), since ``make skew-paths`` looked at release 2.0's ends. The
  target now finds the ends on each layout; run 28 below.
- The cause of the router's lower flop power, which we did not trace.

Run 28
------

``scripts/skew_paths.tcl`` of the commit that made ``make skew-paths`` find the ends was
run with the target's settings (groups, 160 MHz SDC, sign-off's slow and fast extraction)
on run 27's final DEF, in run 27's clone, outside make since the clone holds release 2.1's
commit. Its lines, as printed::

    skew_paths_end slow earliest u_axil_clear.level_seen$_SDFF_PP1_ 1.554 group u_axil_clear.level_seen*
    skew_paths_end slow latest u_out_fifo.head_slot[1]$_DFFE_PN0P_ 1.767 group u_out_fifo.head_slot*
    skew_paths slow u_front.u_noise.total* registers 22 clock 1.671 to 1.799 setup_in 0.658 setup_out 0.985 hold_in 0.367 hold_out 0.343
    skew_paths slow u_front.u_context.g_bank[1].mean_copy* registers 16 clock 1.698 to 1.702 setup_in 0.985 setup_out 0.784 hold_in 0.585 hold_out 0.364
    skew_paths slow u_through_bus.stage2* registers 98 clock 1.735 to 1.785 setup_in 3.873 setup_out 3.574 hold_in 0.647 hold_out 0.605
    skew_paths slow u_axil_clear.level_seen* registers 1 clock 1.647 to 1.647 setup_in 3.550 setup_out 4.120 hold_in 1.109 hold_out 0.359
    skew_paths slow u_out_fifo.head_slot* registers 2 clock 1.868 to 1.868 setup_in 4.137 setup_out 0.844 hold_in 0.603 hold_out 0.508
    skew_paths_end fast earliest u_axil_clear.level_seen$_SDFF_PP1_ 0.658 group u_axil_clear.level_seen*
    skew_paths_end fast latest u_out_fifo.gen_entry[2].data[58]$_DFF_P_ 0.799 group u_out_fifo.gen_entry[2].data*
    skew_paths fast u_front.u_noise.total* registers 22 clock 0.712 to 0.808 setup_in 3.852 setup_out 3.967 hold_in 0.116 hold_out 0.082
    skew_paths fast u_front.u_context.g_bank[1].mean_copy* registers 16 clock 0.740 to 0.742 setup_in 4.017 setup_out 3.874 hold_in 0.219 hold_out 0.123
    skew_paths fast u_through_bus.stage2* registers 98 clock 0.748 to 0.778 setup_in 5.229 setup_out 5.163 hold_in 0.231 hold_out 0.201
    skew_paths fast u_axil_clear.level_seen* registers 1 clock 0.701 to 0.701 setup_in 4.980 setup_out 5.290 hold_in 0.384 hold_out 0.092
    skew_paths fast u_out_fifo.gen_entry[2].data* registers 64 clock 0.828 to 0.854 setup_in 4.078 setup_out 4.761 hold_in 1.487 hold_out 0.127

The tightest path at an end is +0.092 ns of hold at fast out of ``u_axil_clear.level_seen``.
