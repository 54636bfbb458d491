Integration notes
=================

KAMPALA-FWC is one hard block, top module ``kampala_fwc``, with its own clock trees, six SRAMs, a supply grid that ends on TopMetal1 and scan chains on its own ports. The chip places it, connects its ports, brings both clocks to it within the skew given below, feeds its TopMetal1 straps from a TopMetal2 grid, and tests it through its scan ports. The views that the chip reads are described in the hand-off note, and port timing and behaviour in the interface note (KAMPALA-FWC interface).

Release 2.1 is one layout signed off in two speed grades, 140 MHz (``clk`` 7.143 ns, ``cfg_clk`` 14.286 ns) and 160 MHz (6.25 ns and 12.5 ns). The grades share the netlist, the GDS, the extraction and the abstract, and differ only in their clock constraints. ECO 1 of release 1.2 is part of the RTL.

Release 2.1 is a power release on the outline, pins and function of release 2.0. The fit lane has 39 more clock gates (1,315 flip-flops), so 121 gates hold 88.9% of the flip-flops, and each SRAM's read enable follows its memory enable (``A_REN`` is ``A_MEN`` and not ``A_WEN``), so an idle SRAM draws no clock power. The function at every port is that of release 2.0, shown by the lockstep test against release 2.0's RTL, the locked testbench and the equivalence check (KAMPALA-FWC specification, Power). The layout balances the ``cfg_clk`` root 60 ps later than ``clk`` on the placement estimate, pads the hold of the ``clk`` to ``cfg_clk`` crossings by 0.10 ns more than other paths, and splits each clock gate of more than 200 registers into copies of at most 160 before the tree, so that 127 gate cells serve the 121 enables (Floorplan, Clock roots).

Every measured figure below names the run that gave it. Run 31 built the layout of release 2.1 from a clean clone of commit 9d4972e and signed it off in both grades (``make signoff SIGNOFF_FLAGS=--record``), and the figures of release 2.1 are run 31's. Run 26 had built the release's first layout, without the gate copies, from commit 50d535b. Where a method rests on release 2.0's layout (run 20, layout n), the note says so. The figures of earlier releases, and what a chip built for one of them must check again, are in the release notes (Release notes). The outline, the pins and the supply straps are the same in all releases from 1.1 on.

ECO 2 (release 2.2)
-------------------

Release 2.2 is ECO 2, a metal-only change on the final layout of release 2.1 (Release notes, Release 2.2 (ECO 2)). The noise threshold is formed with the MAD floored at 0x0010, the header keeps the measured MAD, and ``ID`` reads 0x4657_4303, version 3 (KAMPALA-FWC interface, Registers). A shot whose MAD is 0x0010 or more gives the same records in the same cycles as in release 2.1, and no other register or port changes.

The cells of release 2.1, their places, its clock tree, the outline, the pins, their shapes and their order are unchanged, and in the GDS only Metal1 to Metal5 and Via1 to Via4 differ (run 35). A chip built for release 2.1 therefore keeps its floorplan, its supply grid, its pin placement and its ``cfg_clk`` pin window of 0.205 ns late and 0.094 ns early in both grades, which the ECO's crossings meet at every corner on its own extraction (``make eco2-integration``, run 35). It takes ECO 2's netlist, GDS, timing models, parasitics and SDC files (Hand-off views, ECO 2), and software that reads the version in ``ID`` must accept 3.

The figures of this note are release 2.1's, and ECO 2 holds them: the same setup and hold slack at every corner of both grades, power on the workload 0.02% higher (26.02 and 29.74 mW), the same static drop, and mean clock arrivals within 1 ps of release 2.1's (run 35). Scan shift keeps +28.89 ns of setup at 25 MHz against +29.61 ns.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 2062.56 x 1288.98 um (1.600:1), origin at the lower-left corner
   * - Core
     - 2030.88 x 1266.30 um, 15.84 um in from the west and east die edges and 11.34 um from the south and north
   * - Long axis
     - west to east
   * - Signal layers of the block
     - Metal1 to Metal5
   * - Supply pins
     - TopMetal1 straps, north to south
   * - TopMetal2
     - empty

The block is drawn for R0, and the pin sides below are those of R0. The standard cells may be mirrored about either axis but not rotated, so the block can also be placed in MX, MY or R180, which move the pins to the opposite edges, but never rotated by 90 degrees. The abstract has no SYMMETRY statement, so a placer must be given any orientation other than R0 explicitly. The ADC interface must adjoin the edge with ``adc_data`` and the IR surface detector the edge with ``ir_out_data``.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge. Pins on the west and east edges are on Metal3 and Metal5, pins on the north edge on Metal2 and Metal4. The south edge has no pins. The abstract carries the antenna areas of each pin for the chip's router.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge (R0)
     - Span in releases 1.2 to 2.1 (um from the die corner)
   * - ``ir_in_data[97:0]``
     - west
     - y 13.86 to 63.42, within the through-bus corridor
   * - ``adc_data[95:0]``, ``adc_valid``, ``adc_shot_start``
     - west
     - y 249.06 to 362.46, facing the waveform-buffer channel
   * - ``ir_out_data[97:0]``
     - east
     - y 13.86 to 62.58, within the corridor
   * - ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - north
     - x 981.60 to 988.32
   * - ``scan_out[7:0]``
     - north
     - x 987.36 to 999.84
   * - ``clk``
     - north
     - x 982.56
   * - ``m_axis_*``
     - north
     - x 1180.32 to 1241.76
   * - ``s_axil_*``
     - north
     - x 56.16 to 455.52

The exact pin shapes are those of the final abstract. The floorplan places every signal pin at the place, layer and size that release 1.2's abstract gives it, and ``make views-lef-compare`` found the abstract of release 2.1 equal to 1.2's in outline, pins, pin order and pin shapes (runs 26 and 31, hand-off note, Abstract against release 1.2). The spans above are read from the final DEF of run 26 and are the same in layout n and run 31, whose pins stand fixed at the same places. The comparison leaves out antenna areas, and the wires behind the pins change with every layout, so the chip's antenna check needs the abstract of release 2.1. Inputs are timed as driven by ``sg13g2_buf_4`` (``sg13g2_buf_8`` at ``clk`` and ``cfg_clk``) and outputs as loaded with 20 fF, so the chip must drive each input at least as strongly and load each output no more. The external delays of each interface are given in the specification (KAMPALA-FWC specification, Port budgets).

Routing over the block
----------------------

- Metal1 to Metal5 belong to the block. In run 16 the abstract obstructs each of these layers with one rectangle of 2062.56 by 1288.98 um, the whole outline. The obstruction also covers the signal pins on the die edge, so the chip's router must reach the pins from outside the outline.
- TopMetal1 holds the block's supply straps, which span x 39.04 to 2008.64 um and y 10.71 to 1278.27 um in run 31, as in runs 16, 20 and 26. The abstract obstructs TopMetal1 over the whole outline as well, so the chip routes no TopMetal1 over the block.
- TopMetal2 is free. Nothing of the block is drawn on it (own check ``topmetal2`` in run 31, 0 shapes), the abstract obstructs no TopMetal2 and no via layer, and the chip's TopMetal2 supply straps and signals can cross the block anywhere.

Clocks
------

``clk`` and ``cfg_clk`` come from one source, ``cfg_clk`` divided by two, and every ``cfg_clk`` rising edge coincides with a ``clk`` rising edge. ``clk`` runs at 140 MHz or 160 MHz by speed grade, and ``cfg_clk`` at half that rate. The block times every path between them as synchronous, over its own two trees, which share no buffer. After the clock tree, the layout delays the ``cfg_clk`` root until its mean flip-flop latency lies 60 ps after that of ``clk`` on the placement estimate, because sign-off's extraction adds more to the long ``clk`` tree, so that the two means lie within 50 ps on extraction. The floorplan note gives the method (Floorplan, Clock roots).

The latency of a sink is the delay from the clock port to the clock pin of a flip-flop or SRAM, taken midway between its early and late arrival, so without the 5% OCV derate. The port is driven by ``sg13g2_buf_8`` as in the constraints. Each corner was measured in a session of its own, with that corner's cell and SRAM libraries and sign-off's extraction of that corner. Both grades were measured, and their latency, sink and leakage lines agree at every corner, since they read the same layout and the same SPEF files. The table therefore holds for both grades.

.. list-table:: Clock latency and skew, run 31 (release 2.1), both grades (``make integration-figures``)
   :header-rows: 1

   * - Clock
     - Corner
     - Least (ns)
     - Greatest (ns)
     - Skew (ns)
     - Flip-flop skew (ns)
     - Flip-flop mean (ns)
   * - ``clk``
     - slow (1.08 V, 125 C)
     - 0.689
     - 1.636
     - 0.947
     - 0.175
     - 1.556
   * - ``clk``
     - typ (1.20 V, 25 C)
     - 0.441
     - 1.043
     - 0.602
     - 0.114
     - 0.993
   * - ``clk``
     - fast (1.32 V, -40 C)
     - 0.300
     - 0.703
     - 0.403
     - 0.093
     - 0.664
   * - ``cfg_clk``
     - slow
     - 1.567
     - 1.606
     - 0.039
     - 0.039
     - 1.577
   * - ``cfg_clk``
     - typ
     - 0.985
     - 1.008
     - 0.023
     - 0.023
     - 0.997
   * - ``cfg_clk``
     - fast
     - 0.657
     - 0.674
     - 0.018
     - 0.018
     - 0.669

``clk`` reaches 6,876 flip-flops, 40 of them spare flops, and the six SRAMs, ``cfg_clk`` 108 flip-flops. The least ``clk`` latency is at an SRAM clock pin at every corner (0.689 to 1.144 ns over the six SRAMs at the slow corner), so the skew over all sinks is larger than over the flip-flops. Mode shift gave the same figures as mode func at every corner. The ``cfg_clk`` mean lies 21 ps after the ``clk`` mean at slow, 4 ps after it at typical and 5 ps at fast, within the 50 ps. In run 26, before the gate copies, it lay 1 ps after at slow and 13 ps and 14 ps ahead at typical and fast, with a ``clk`` mean of 1.659 ns at slow.

At the slow corner the functional ``clk`` flip-flops spread over 0.175 ns (1.461 to 1.636 ns) and the spare flops over 0.150 ns (1.476 to 1.626 ns), inside the functional spread (``make clock-arrivals`` in run 31, the same for both grades). The early end is a sample register of the noise estimator (``u_front.u_noise.lane_data``) and the late end the fit pipe's stage-4 valid bit (``s04_valid``). The gated flip-flops spread over 0.138 ns (1.477 to 1.615 ns) and the free-running ones over the whole 0.175 ns. The through-bus windows lie inside the spread (west 1.589 to 1.606, middle 1.478 to 1.602, east 1.491 to 1.525 ns). In run 26 the spread was 0.213 ns (1.554 to 1.767 ns), between the counter clear's edge detector and the output FIFO's head slot.

In run 26 (steps run by hand in its clone) ``make skew-paths`` still looked only at the two end groups of release 2.0 and the through bus's middle stage. Their worst paths kept +0.658 ns of setup at slow and +0.082 ns of hold at fast (out of the noise estimator's accumulator).

``make skew-paths`` now finds the earliest and latest functional ``clk`` register on the layout at each corner (arrival midway between early and late, spare flops left out) and adds their register arrays as groups. On run 27's layout (run 28, the script run with the target's settings outside make) the ends were the counter clear's edge detector and the output FIFO's head slot, and their tightest path was +0.092 ns of hold at fast out of the early end (``runs/run27_release.rst``). In run 31 the target found these ends and paths:

.. list-table:: Paths at the ends of the ``clk`` spread, 160 MHz grade, run 31 (ns, ``make skew-paths``)
   :header-rows: 1

   * - Corner, group
     - Setup in
     - Setup out
     - Hold in
     - Hold out
   * - slow, ``u_front.u_noise.lane_data`` (early end, 1.461)
     - +5.212
     - +3.877
     - +0.506
     - +0.316
   * - slow, ``u_pipe.s04_valid`` (late end, 1.636)
     - +5.201
     - +4.489
     - +0.626
     - +0.570
   * - fast, ``u_pipe.s07_y`` (early end, 0.610)
     - +5.417
     - +5.588
     - +0.183
     - +0.112
   * - fast, ``g_macro[2].read_copy`` (late end, 0.703)
     - +4.220
     - +3.956
     - +1.389
     - +0.155

The tightest is +0.112 ns of hold at fast out of the early end. Of the fixed groups, the noise estimator's accumulator keeps +0.667 ns of setup into it at slow and +0.073 ns of hold out of it at fast, the tightest of all groups and above sign-off's +0.070 ns over all paths. The floorplan note gives the reasons for keeping the spread (Floorplan, Clock roots).

The spread of each earlier release is given in the release notes.

SRAM clock pins
~~~~~~~~~~~~~~~

The six SRAM clock pins get ``clk`` 0.41 to 0.87 ns ahead of the flip-flop mean at the slow corner in run 31 (0.40 to 0.94 ns in run 26), and we keep it so. The clock-tree step sets no target for them, and their Liberty gives ``A_CLK`` no insertion delay, so the tree builder took each as a register clock pin and hung it on a leaf of its own under the same root. On layout n that leaf was three cells from the port for wave0 and wave2, five for wave1 and wave3 and six for the two FIFO SRAMs, against six to eight for the flip-flops. The early clock works as useful skew. The SRAMs hold ``A_DIN`` for 0.98 ns at the slow corner (0.40 ns at fast), which the early clock pays for, and the read paths out of the SRAMs gain the same amount.

.. list-table:: Worst SRAM paths at 160 MHz, run 20 (layout n), sign-off's extraction (``scripts/sram_clock_paths.tcl``, our own timing)
   :header-rows: 1

   * - Path
     - Slack (ns)
     - With the SRAM clock at the flip-flop mean (ns)
   * - Setup into an SRAM, slow
     - +0.441, wave2 ``A_MEN``
     - +1.213
   * - Read data setup, slow
     - +0.565, fifo0 ``A_DOUT``
     - +0.208
   * - Hold into an SRAM, slow
     - +0.218, wave0 ``A_DIN``
     - -0.603
   * - Hold into an SRAM, fast
     - +0.060, wave0 ``A_DIN``
     - -0.250
   * - Read data hold, fast
     - +1.424, wave0 ``A_DOUT``
     - +1.734

At 140 MHz both setup rows gain the 0.893 ns between the periods (+1.334 ns into wave2 ``A_MEN`` and +1.458 ns on the fifo0 read data), and the hold rows stay as they are. The table is release 2.0's. ``make signoff`` does not run the script, and it was not run on the layout of release 2.1.

The script times more pessimistically than sign-off. On layout n and the same extraction at the slow corner its worst setup slack over the whole block is -0.042 ns at 160 MHz and +0.851 ns at 140 MHz, 0.208 ns below sign-off's +0.166 ns and +1.059 ns, and its worst hold is +0.218 ns on the wave0 ``A_DIN`` path that sign-off times at +0.247 ns. The table is therefore meant for comparing layouts and clock placements. Sign-off's own slack check passed on every SRAM path in both grades in run 31, where its worst hold at every corner is again write data into wave0 (``A_DIN[7]``, +0.175 ns at slow, +0.070 ns at fast).

With the SRAM clocks at the flip-flop mean, write data into wave0 would miss hold by 0.603 ns at slow. In release 1.2 a trial with the tree held to 0.15 ns of skew (commit d7d718b) needed 226 hold cells and left the block's setup 76 ps worse. In run 20 a tree builder bounded to 0.1 ns of skew (layout c) also pulled the SRAM clock pins to the flop mean and cost setup and hold buffers. The tree is left as built. A later layout is checked with ``scripts/sram_clock_paths.tcl``, which prints these paths for one corner and one grade a session (``SRAM_CORNER``, ``SRAM_SDC``).

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between the two clocks takes any difference between the edges at the two clock pins in full. If ``cfg_clk`` arrives late at its pin, the hold slack from ``clk`` to ``cfg_clk`` and the setup slack from ``cfg_clk`` to ``clk`` shrink by the same amount. If it arrives early, the other two shrink. The allowed skew is therefore the smallest of those slacks, which already hold the block's 0.05 ns hold uncertainty, its 5% OCV on both trees and the imbalance left by the root balancing.

.. list-table:: Worst crossing slack in mode func and the skew it allows, run 31 (release 2.1), both grades (ns, ``make integration-figures``)
   :header-rows: 1

   * - Corner
     - ``clk`` to ``cfg_clk`` hold
     - ``cfg_clk`` to ``clk`` hold
     - ``clk`` to ``cfg_clk`` setup, 140 / 160 MHz
     - ``cfg_clk`` to ``clk`` setup, 140 / 160 MHz
     - ``cfg_clk`` late by at most
     - ``cfg_clk`` early by at most
   * - slow
     - 0.595
     - 0.388
     - 4.714 / 3.821
     - 3.443 / 2.550
     - 0.595
     - 0.388
   * - typ
     - 0.349
     - 0.188
     - 5.554 / 4.661
     - 4.851 / 3.958
     - 0.349
     - 0.188
   * - fast
     - 0.205
     - 0.094
     - 6.058 / 5.165
     - 5.585 / 4.692
     - 0.205
     - 0.094

The hold slacks do not depend on the period, and they set the window in both grades. The chip must deliver each ``cfg_clk`` rising edge to the block's ``cfg_clk`` pin no more than 0.205 ns after and no more than 0.094 ns before the coinciding ``clk`` edge at the ``clk`` pin, with its own OCV counted, in either grade (run 31). Run 26, before the gate copies, allowed 0.201 ns and 0.081 ns. At the slow and typical corners the wider windows above apply. In mode shift the hold slacks are the same and setup has more than 36 ns.

The window contains those of releases 2.0 and 1.2, so a chip built for either keeps its ``cfg_clk`` pin placement. The windows of earlier releases are given in the release notes.

``make pin-window-140`` and ``make pin-window-160`` check the window for each speed grade at every corner. Each takes the window of its grade from the integration figures, the worst over the corners in mode func, and times the four crossings again on sign-off's extraction of each corner, once with ``cfg_clk`` delayed at its port by the late bound and once advanced by the early bound. The step prints every slack and a line ``pin_window`` with the grade, both bounds and the worst slack. It fails if a slack falls below -0.001 ns, or if a slack does not move by the shift within 0.001 ns, which would mean that the timer ignored the source latency. ``make pin-window-bad`` moves each bound 0.020 ns past the window in turn and passes only when the check then fails on that side. On the layout of release 2.1 both grades passed (run 31)::

    pin_window 140 cfg_clk_late 0.205 cfg_clk_early 0.094 worst 0.000 (fast late clk cfg_clk hold) passed
    pin_window 160 cfg_clk_late 0.205 cfg_clk_early 0.094 worst 0.000 (fast late clk cfg_clk hold) passed

At the fast corner the late bound took the ``clk`` to ``cfg_clk`` hold slack to 0.000 ns and the early bound the ``cfg_clk`` to ``clk`` hold slack to -0.000 ns as printed, so each bound was used in full.

The block's timing models hold no path between its two clocks, so timing the chip with them does not check this window. It must be checked on the chip's clock tree.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``clk`` cycles (4 ``cfg_clk`` cycles)

Both resets are active low and asynchronous at the port, and both clocks must run while either is low. Each passes a two-flop synchronizer in its own domain, so the domain enters and leaves reset on its own clock edges, two cycles after the port changes. Inside the block each synchronized reset reaches its registers through a buffer tree whose trunk loads lie within 400 um of their drivers. Sign-off's worst recovery slack at the slow corner is +3.49 ns in the 160 MHz grade and +4.38 ns in the 140 MHz grade (run 31; run 26: +3.41 and +4.30 ns). The path from each reset pin to the first synchronizer stage is bounded at 3.5 ns inside the block, and the chip can drive the pins from any domain.

Either reset can be asserted alone:

- ``rst_n`` alone returns the datapath, the output FIFO and the stream to idle, holds ``m_axis_tvalid`` at 0 and clears the counters, while the configuration registers keep their values and AXI4-Lite keeps working.
- ``cfg_rst_n`` alone returns every configuration register to its reset value at one ``cfg_clk`` edge, so no further shot is accepted until software sets ``CTRL.ENABLE`` again, and holds the AXI4-Lite ready and valid outputs at 0. Shots already accepted finish.
- Neither issues a command in the other domain.

The full list is in the interface note (KAMPALA-FWC interface, Clocks and resets).

The through bus has no reset, so ``ir_out_data`` keeps following ``ir_in_data`` three ``clk`` cycles later through a reset of either domain or both. After power-up it is unknown for the first three cycles. The testbench compares ``ir_out_data`` with ``ir_in_data`` of three cycles before at every ``clk`` edge, also in its ``reset_core``, ``reset_cfg`` and ``reset_both`` tests, which passed on the RTL, the synthesized netlist and the final netlist in both sign-offs of run 31. The own check ``through_bus`` traces all 98 bits through exactly three register stages in the final netlist of run 26.

Power
-----

The supplies are VDD and VSS at 1.2 V nominal (1.08 V and 1.32 V at the slow and fast corners). The six SRAMs take VDD on both their periphery and array pins, joined inside the block.

.. list-table:: Power of release 2.1, run 31
   :header-rows: 1

   * - Figure
     - 140 MHz
     - 160 MHz
     - Source
   * - Power on the testbench workload, typical corner
     - 26.02 mW at 35 kHz shots, of which 6.82 mW (26%) in the clock network and 0.73 mW (2.8%) in the SRAMs
     - 29.74 mW at 40 kHz shots, of which 7.80 mW (26%) in the clock network and 0.83 mW (2.8%) in the SRAMs
     - sign-off figure ``power_mw``, mode func
   * - Leakage, slow corner
     - 58.75 uW, of which 6.53 uW in the SRAMs
     - the same
     - ``make integration-figures``
   * - Leakage, typical corner
     - 12.68 uW, of which 0.99 uW in the SRAMs
     - the same
     - ``make integration-figures``
   * - Leakage, fast corner
     - 28.26 uW, of which 2.35 uW in the SRAMs
     - the same
     - ``make integration-figures``
   * - Static drop, VDD
     - 1.86 mV (0.15%), limit 3%
     - 2.12 mV (0.18%), limit 3%
     - sign-off ``ir``
   * - Static drop, VSS
     - 1.55 mV (0.13%), limit 3%
     - 1.77 mV (0.15%), limit 3%
     - sign-off ``ir``

The workload starts a shot every 4,000 ``clk`` cycles in both grades, which is 35 kHz at 140 MHz and 40 kHz at 160 MHz (KAMPALA-FWC specification, Power). Each grade's power and drop above hold at its own shot rate, so the 160 MHz figures are those of the higher rate.

The fall from release 2.0, 27.9% in both grades, and its causes are in the release notes (Release notes, Release 2.1).

The workload power comes from the activity of the testbench's sustained workload, simulated without cell delays, so glitch power is left out. Each grade's sign-off runs the workload at its own clock. Both spend about the same energy on it (7,373 nJ at 140 MHz and 7,373 nJ at 160 MHz in run 31), and the 160 MHz grade spends it in less time, so its power and its drop are higher. The leakage figures take the kit's Liberty of each corner with the functional constraints and the default static probability of the power analysis, not the workload's states. At the typical corner sign-off's leakage on the workload's activity is 12.63 uW in both grades. The 40 spare flops run on the free-running clock, so they draw clock power on the workload.

TopMetal2 grid
~~~~~~~~~~~~~~

The block's supply pins are its TopMetal1 straps. They are 4.0 um wide and run the full height of the core, one VDD and one VSS strap every 100.8 um, so a strap of either net stands every 50.4 um. In run 31, as in runs 16, 20 and 26, the first VSS strap spans x 39.04 to 43.04 um and the first VDD strap x 89.44 to 93.44 um.

The drop analysis feeds each rail where the chip's TopMetal2 straps are taken to cross the TopMetal1 straps, every 150 um along each strap (160 points a net, at y 86 um and every 150 um above it, the same for both grades), and it takes the supply there as ideal. The chip's TopMetal2 grid must therefore:

- cross the block west to east with a VDD strap and a VSS strap at a pitch of 150 um or closer,
- join each of them by TopVia2 to every TopMetal1 strap of its own net that it crosses, and
- bring the supply to those crossings with its own drop, which adds to the block's.

If the chip holds the block to the same 3% per rail (36 mV), its grid may drop the rest to the crossings. That is 33.9 mV on VDD and 34.2 mV on VSS in the 160 MHz grade, and 34.1 mV and 34.4 mV in the 140 MHz grade (run 31).

Test
----

Every flip-flop is a scan flop. The block has eight chains, each with its own ``scan_in`` and ``scan_out`` port, and no chain changes clock.

.. list-table:: Scan chains, run 31, own check ``scan_shift``
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
   * - 0 to 5
     - ``clk``
     - 983
   * - 6
     - ``clk``
     - 978
   * - 7
     - ``cfg_clk``
     - 108

- Shift runs both clock ports at 25 MHz and in phase, with ``scan_en`` and ``test_mode`` at 1 and both resets held high. Shift has its own clocks, so both grades time it alike. Sign-off timed it at +29.61 ns of setup slack and +0.070 ns of hold slack in both grades (run 31). The chains hold the 40 spare flops.
- ``test_mode`` at 1 bypasses both reset synchronizers, so the reset ports act directly on the registers.
- Each ``scan_out`` is driven by the last flip-flop of its chain in every mode, so its value in functional mode means nothing.
- The SRAMs' built-in self-test ports are tied off inside the block (``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` inputs at 0), and each SRAM's ``A_DLY`` is tied to 1. The SRAMs can only be tested through the functional path.
- In functional mode ``scan_en`` and ``test_mode`` must be tied to 0.

Changing from release 2.0
-------------------------

A chip built for release 2.0 keeps its floorplan, its supply grid and its clock pins, since the abstract keeps release 1.2's outline and pins (Pins) and the ``cfg_clk`` window contains 2.0's (Skew between the clock pins). It must take the new netlist, the GDS, and the timing models, parasitics and SDC files of its grade, because the cells and wires inside the block changed (hand-off note). Its power and drop budgets can take the figures of release 2.1 (Power). The release notes list what each release asks of a chip built for the release before (Release notes).

ECO 1
-----

ECO 1 changes the function at two registers and one record bit (word 10 bit 9 ``SATURATED``, ``STATUS[5]`` ``SATURATION_SEEN`` and ``ID`` 0x4657_4302, see the interface note). From release 2.0 the RTL carries it, so every view and figure of this note includes it and one set of views serves both grades. Its delivery in release 1.2 as a metal-only change is described in the release notes (Release notes, Release 1.2 (ECO 1)).

Not checked
-----------

- Metal density. The block has no fill, and sign-off did not check density. Fill and its check over the block are the chip's.
- The inside of the SRAMs in DRC and LVS. Sign-off treats them as the kit's black boxes.
- Antennas on nets that cross the block's edge, which only the chip's layout shows.
- Dynamic drop and electromigration. Only static drop at the workload's average power was analysed.
- Switching power at the slow and fast corners and in test mode.
- Scan capture, test patterns and coverage. Only the shift path was simulated.
- Release of a reset in test mode, where the reset ports act directly and no recovery or removal path was timed.
- The pin-skew window with the chip's own clock tree. It was derived on the block alone.
- Crosstalk. Sign-off has no crosstalk check. The layout tool's own estimate flags one reset-tree net at placement (``reset0_tree_2``) and another in the routing step (``reset1_tree_177``), each at 0.65 of the supply in run 26, and the same two nets at 0.65 and 0.64 in run 31. No figure against the reset pins' noise margin was worked out. The reset trunks' repeaters date from release 1.2 (Release notes).
- The obstructions of the 2.1 abstract. The comparison with release 1.2's abstract reports obstructions but does not fail on them, and the obstruction figures above are run 16's.
- SRAM paths against sign-off. On layout n ``scripts/sram_clock_paths.tcl`` read 0.208 ns less setup slack than sign-off at the slow corner and about 0.03 ns less hold slack, and the difference was not traced.
- A metal-only change on the spare cells of releases 2.0 and 2.1. ECO 1 was not replayed on them.
- The SRAM clock paths of release 2.1 with ``scripts/sram_clock_paths.tcl``. The table in SRAM clock pins is release 2.0's.
