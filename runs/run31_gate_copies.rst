Runs 30 to 32: clock gate copies in release 2.1
===============================================

Release 2.1's first record (run 26) left the mean ``clk`` latency at slow at 1.659 ns,
above the 1.6 ns that the plan of the 160 MHz grade sets (Floorplan, Clock gates of
release 2.1). Run 30 is the trial of the cause found, run 31 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of 9d4972e, and run 32 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of 703f7b2, the release. The clones lay beside
the project's folder, so that the lock was compared, each with an empty build folder, and
both runs built the layout from the RTL to GDS at eight threads.

Cause
-----

``make gate-branches`` on run 27's layout (equal to run 26's) lists each clock gate's
registers, the buffer levels below it and the arrivals at slow on sign-off's extraction.
Its first lines::

    gate_branch slow gen_lane\[0\].u_fit_lane.u_pipe.g_stage_gate\[15\].u_gate.u_cell registers 429 levels 4 gate 0.738 mean 1.637 latest 1.656
    gate_branch slow gen_lane\[0\].u_fit_lane.u_pipe.g_stage_gate\[17\].u_gate.u_cell registers 380 levels 4 gate 0.750 mean 1.683 latest 1.708
    gate_branch slow gen_lane\[0\].u_fit_lane.u_pipe.g_stage_gate\[16\].u_gate.u_cell registers 321 levels 4 gate 0.715 mean 1.642 latest 1.667
    gate_branch slow u_front.u_segmenter.u_pick_gate.u_cell registers 162 levels 3 gate 0.942 mean 1.629 latest 1.635
    gate_branch slow u_front.u_segmenter.u_scan_gate.u_cell registers 162 levels 3 gate 0.941 mean 1.630 latest 1.638

Of the 121 gates, 3 had four levels below them (321 to 429 registers, their registers on
average 0.90 to 0.93 ns after the gate), 62 had three (24 to 162 registers, 0.62 to
0.76 ns), 40 two and 16 one. The three large gates were clocked earliest of all gates
(0.715 to 0.750 ns), and the tree builder balanced the other branches to them. The three
are the fit pipe's last stages, which synthesis gives one gate each, however many
registers they hold.

Run 30
------

``flow/gate_clones.tcl`` splits each gate of more than 200 registers into copies of at
most 160 before the tree, by location, and each copy takes the gate's clock, enable and
test-enable nets. On the 2.1 netlist the three stage gates became nine of 107 to 143
registers. On the placement estimate the tree step's mean ``clk`` latency fell from 1.562
to 1.486 ns. On sign-off's extraction (``signoff run`` of parasitics, slack, clocks and
electrical at both grades, then equivalence, rtl, structure, crossings, gatesim, size,
power and placement at 160 MHz, each passing) the mean fell to 1.556 ns and the spread to
0.175 ns, and the pin window grew to 0.205 ns late and 0.094 ns early.

Run 31
------

Both grades signed off with 29 checks (``runs/signoff.csv`` has the record rows, 703f7b2)::

    SIGNOFF PASS kampala_fwc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kampala_fwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other step of ``make signoff`` passed and the run ended with exit code 0 after 63
minutes: own checks 7 of 7 (``clock_gating``: 127 clock gates, 6,208 of 6,984 flops
behind one), their planted faults 6 of 6, the clock-arrival, integration-figure and
pin-window planted faults, the pin window at both grades, the paths at the ends of the
spread, the views at all three corners with their planted faults, the abstract equal to
release 1.2's (491 pins in order, 529 shapes), the cell classes and the power breakdown.
The equivalence check found the NAND planted fault not equivalent and left the open
clock gate undecided, its listed miss. The final DEF is run 30's byte for byte (sha256
c0095316878800a8...).

.. list-table:: Run 26 against run 31 (sign-off and the make targets named)
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 31
   * - Mean ``clk`` latency at slow, functional spread (ns)
     - 1.659, 0.213
     - 1.556, 0.175
   * - ``cfg_clk`` mean after ``clk`` at slow, typical, fast (ps)
     - 1, -13, -14
     - 21, 4, 5
   * - ``cfg_clk`` pin window, late and early (ns)
     - 0.201, 0.081
     - 0.205, 0.094
   * - Setup at 160 MHz, slow, typical, fast (ns)
     - +0.175, +1.374, +1.755
     - +0.184, +1.376, +1.763
   * - Setup at 140 MHz, slow, typical, fast (ns)
     - +1.068, +2.267, +2.648
     - +1.077, +2.269, +2.656
   * - Hold, slow, typical, fast (ns)
     - +0.217, +0.135, +0.069
     - +0.175, +0.120, +0.070
   * - Scan shift setup at slow, hold at fast (ns)
     - +29.58, +0.069
     - +29.61, +0.070
   * - Power at 140 and 160 MHz (mW)
     - 26.06, 29.78
     - 26.02, 29.74
   * - Clock network at 140 and 160 MHz (mW)
     - 6.85, 7.83
     - 6.82, 7.80
   * - Static drop at 160 MHz, VDD, VSS (mV)
     - 2.07, 1.78
     - 2.12, 1.77
   * - Static drop at 140 MHz, VDD, VSS (mV)
     - 1.81, 1.56
     - 1.86, 1.55
   * - Cells, standard-cell area (um2), utilization
     - 52,692, 906,046, 53.50%
     - 52,323, 901,388, 53.32%
   * - Global routing over the adjusted capacity
     - 7 tracks on 7 edges
     - 5 tracks on 5 edges
   * - Wire length (um)
     - 3,068,770
     - 3,046,810

The worst setup path at slow is again from the fit pipe's stage-17 sums into the solver's
shift distances (``s17_acc_ss[3]`` to ``normal_distance[1][3]``), and the worst hold path
write data into the first waveform SRAM (``A_DIN[7]``) at every corner. At fast the
``clk`` means lie 0.664 ns (``clk``) and 0.669 ns (``cfg_clk``) after the ports, and at
typical 0.993 and 0.997 ns.

By cell class (``make cell-classes``, final layout) the clock gates grew by 185 um2 (six
copies), the clock-tree buffers fell by 754 um2 (2,236 to 2,216 cells), the delay cells
grew by 287 um2, the repair buffers fell by 3,181 um2, the logic by 1,025 um2 and the
flops by 171 um2: 4,658 um2 less in all. The power breakdown (``runs/power/release21_140.txt`` and
``release21_160.txt``, written by ``make power-breakdown`` from run 31) moves by less than
0.1 mW in every group: the clock-tree buffers fell from 6.54 to 6.49 mW at 140 MHz and
the gates rose from 0.31 to 0.33 mW.

Global routing ended 5 tracks over the adjusted capacity on five single-track edges,
four of them beside the upper waveform row at x 590 to 634 um, where the waveform buffer's
read registers fan out, and one at x 1094 um, y 1030 um. Detailed routing cleared them,
and the router's DRC and sign-off's routing check found nothing.

``make skew-paths`` found the ends of the spread at ``u_front.u_noise.lane_data``
(1.461 ns) and the fit pipe's ``s04_valid`` (1.636 ns) at slow, and at fast at the fit
pipe's ``s07_y`` (0.610 ns) and a read copy of the third waveform SRAM (0.703 ns). The
tightest path at an end is +0.112 ns of hold at fast out of ``s07_y``; over the fixed
groups it is +0.073 ns out of the noise estimator's accumulator at fast.

Run 32
------

The release run took 35 minutes and ended with exit code 0. Both grades signed off with the
record compared (``runs/signoff_report.txt``)::

    SIGNOFF PASS kampala_fwc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s

Its final DEF is run 31's byte for byte (sha256 c0095316878800a8...), so every figure above
holds for the release. Every step of ``make signoff`` passed: own checks 7 of 7 and their
planted faults 6 of 6, the clock-arrival, integration-figure and pin-window planted faults,
the pin window of both grades (0.205 ns late, 0.094 ns early), the views at all three
corners with their planted faults, the abstract equal to release 1.2's, the cell classes
and the power breakdown. The equivalence check found the NAND planted fault not
equivalent and left the open clock gate undecided after 467 s, its listed miss.

Not checked
-----------

- Gates of 24 to 162 registers keep three levels; a split into copies of at most 48
  registers, which had two levels, was not tried, since it would add about 150 gate cells.
- The root balance step's 60 ps offset was chosen on run 25's tree. With the copies the
  ``cfg_clk`` mean ends 21 ps after ``clk`` at slow on extraction, within the 50 ps, and
  the offset was not tuned again.
