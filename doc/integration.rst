Integration notes
=================

KAMPALA-FWC is one hard block, top module ``kampala_fwc``, with its own clock trees, six SRAMs, a supply grid that ends on TopMetal1 and scan chains on its own ports. The chip places it, connects its ports, brings both clocks to it within the skew given below, feeds its TopMetal1 straps from a TopMetal2 grid, and tests it through its scan ports. The views that the chip reads are described in the hand-off note, and port timing and behaviour in the interface note (KAMPALA-FWC interface).

Release 3.0 is one layout signed off in two speed grades, 140 MHz (``clk`` 7.143 ns, ``cfg_clk`` 14.286 ns) and 160 MHz (6.25 ns and 12.5 ns). The grades share the netlist, the GDS, the extraction and the abstract, and differ only in their clock constraints. ECO 1 is part of the RTL from release 2.0, and ECO 2 from release 3.0.

Release 3.0 takes ECO 2 into the RTL and lays the block out afresh on release 1.2's outline, pins, pin order and pin shapes. The noise threshold is formed with the MAD floored at 0x0010, the header keeps the measured MAD, and ``ID`` reads 0x4657_4303, version 3 (KAMPALA-FWC interface, Registers). The function at every port is that of release 2.2 in every cycle, shown by the lockstep test against release 2.2's RTL (Lockstep against release 2.2). The layout keeps the clock gates of release 2.1, 127 gate cells for 121 enables, and balances the ``cfg_clk`` root 60 ps later than ``clk`` on the placement estimate (Floorplan, Clock roots). Two things changed in the flow. The reset trees were rebuilt so that the router's crosstalk estimate flags no net (Resets), and hold repair pads the ``clk`` to ``cfg_clk`` crossings by 0.15 ns more than other paths, against 0.10 ns in release 2.1 (Skew between the clock pins).

Release 3.1 keeps release 3.0's netlist, layout and views and changes the RTL only where two fit lanes are built, which the block does not use (Release notes, Release 3.1). Runs 46 and 47 built release 3.0's final DEF from it byte for byte, so every figure of release 3.0 below stands for release 3.1.

Every measured figure below names the run that gave it. Run 43 built the layout of release 3.0 from a clean clone of commit a28c421 and signed it off in both grades (``make signoff SIGNOFF_FLAGS=--record``), and the figures of release 3.0 are run 43's. Release 2.2 was ECO 2 as a metal-only change on the layout of release 2.1, so a figure given for release 2.1 or 2.2 is run 31's unless the note says otherwise. Where a method rests on release 2.0's layout (run 20, layout n), the note says so. The figures of earlier releases, and what a chip built for one of them must check again, are in the release notes (Release notes). The outline, the pins and the supply straps are the same in all releases from 1.1 on.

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
     - Span in releases 1.2 to 3.0 (um from the die corner)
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

The exact pin shapes are those of the final abstract. The floorplan places every signal pin at the place, layer and size that release 1.2's abstract gives it, and ``make views-lef-compare`` found the abstract of release 3.0 equal to those of releases 1.2 and 2.2 in outline, its 491 pins, their order and their 529 pin shapes (run 43, Hand-off views, Abstract against release 1.2). The spans above are read from the abstract of run 43 and are the same in every release from 1.2 on. The comparison leaves out antenna areas, and the wires behind the pins change with every layout, so the chip's antenna check needs the abstract of release 3.0. Inputs are timed as driven by ``sg13g2_buf_4`` (``sg13g2_buf_8`` at ``clk`` and ``cfg_clk``) and outputs as loaded with 20 fF, so the chip must drive each input at least as strongly and load each output no more. The external delays of each interface are given in the specification (KAMPALA-FWC specification, Port budgets).

Routing over the block
----------------------

- Metal1 to Metal5 belong to the block. In run 43 the abstract obstructs each of these layers with one rectangle of 2062.56 by 1288.98 um, the whole outline. The obstruction also covers the signal pins on the die edge, so the chip's router must reach the pins from outside the outline.
- TopMetal1 holds the block's supply straps, which span x 39.04 to 2008.64 um and y 10.71 to 1278.27 um in run 43, as in runs 16, 20, 26 and 31. The abstract obstructs TopMetal1 over the whole outline as well, so the chip routes no TopMetal1 over the block.
- TopMetal2 is free. Nothing of the block is drawn on it (own check ``topmetal2`` in run 43, 0 shapes), the abstract obstructs no TopMetal2 and no via layer, and the chip's TopMetal2 supply straps and signals can cross the block anywhere.

Clocks
------

``clk`` and ``cfg_clk`` come from one source, ``cfg_clk`` divided by two, and every ``cfg_clk`` rising edge coincides with a ``clk`` rising edge. ``clk`` runs at 140 MHz or 160 MHz by speed grade, and ``cfg_clk`` at half that rate. The block times every path between them as synchronous, over its own two trees, which share no buffer. After the clock tree, the layout delays the ``cfg_clk`` root until its mean flip-flop latency lies 60 ps after that of ``clk`` on the placement estimate, because sign-off's extraction adds more to the long ``clk`` tree, so that the two means lie within 50 ps on extraction. The floorplan note gives the method (Floorplan, Clock roots).

The latency of a sink is the delay from the clock port to the clock pin of a flip-flop or SRAM, taken midway between its early and late arrival, so without the 5% OCV derate. The port is driven by ``sg13g2_buf_8`` as in the constraints. Each corner was measured in a session of its own, with that corner's cell and SRAM libraries and sign-off's extraction of that corner. Both grades were measured, and their latency, sink and leakage lines agree at every corner, since they read the same layout and the same SPEF files. The table therefore holds for both grades.

.. list-table:: Clock latency and skew, run 43 (release 3.0), both grades (``make integration-figures``)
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
     - 0.803
     - 1.718
     - 0.914
     - 0.192
     - 1.636
   * - ``clk``
     - typ (1.20 V, 25 C)
     - 0.531
     - 1.112
     - 0.581
     - 0.147
     - 1.050
   * - ``clk``
     - fast (1.32 V, -40 C)
     - 0.371
     - 0.770
     - 0.399
     - 0.128
     - 0.711
   * - ``cfg_clk``
     - slow
     - 1.602
     - 1.627
     - 0.025
     - 0.025
     - 1.613
   * - ``cfg_clk``
     - typ
     - 1.018
     - 1.034
     - 0.016
     - 0.016
     - 1.027
   * - ``cfg_clk``
     - fast
     - 0.688
     - 0.699
     - 0.011
     - 0.011
     - 0.695

``clk`` reaches 6,876 flip-flops, 40 of them spare flops, and the six SRAMs, ``cfg_clk`` 108 flip-flops. The least ``clk`` latency is at an SRAM clock pin at every corner (0.803 to 1.260 ns over the six SRAMs at the slow corner), so the skew over all sinks is larger than over the flip-flops. Mode shift gave the same figures as mode func at every corner. The ``cfg_clk`` mean lies 23 ps ahead of the ``clk`` mean at slow and at typical and 16 ps ahead at fast, within the 50 ps. In release 2.1 it lay 21 ps after the ``clk`` mean at slow, 4 ps after it at typical and 5 ps at fast.

We measured the 60 ps offset again on run 43. On the placement estimate the root balance left ``cfg_clk`` at 1.583 ns against 1.547 ns for ``clk``, 36 ps after it and 24 ps short of the offset, within the 25 ps that the step allows. Sign-off's extraction at slow then gave 1.636 ns for ``clk`` and 1.613 ns for ``cfg_clk``, so it added 59 ps more to ``clk`` than to ``cfg_clk``, which matches the offset. The means therefore ended 23 ps apart with ``cfg_clk`` earlier, about as far as the step fell short. At fast they are 0.711 and 0.695 ns.

The mean ``clk`` latency at slow is 1.636 ns, above the 1.6 ns that the plan of the 160 MHz grade set (Floorplan, The 160 MHz grade). Release 2.1 had 1.556 ns. The same flow on the new netlist, before the reset trees changed, already gave a ``clk`` tree 37 ps longer on the placement estimate than run 43 does (1.584 against 1.547 ns, Layout runs, run 42), so the growth came with the new netlist. Sign-off's port budgets are met in both grades (KAMPALA-FWC specification, Port budgets).

At the slow corner the functional ``clk`` flip-flops spread over 0.192 ns (1.525 to 1.718 ns) and the spare flops over 0.192 ns (1.526 to 1.717 ns), inside the functional spread (``make clock-arrivals`` in run 43, the same for both grades). The early end is the rounding register of the fit solver's divider (``gen_lane[0].u_fit_lane.u_solver.u_divider.rounding``) and the late end a stage-2 lane register of the fit lane (``gen_lane[0].u_fit_lane.s02_lane[1]``). The gated flip-flops spread over 0.155 ns (1.561 to 1.716 ns) and the free-running ones over the whole 0.192 ns. The through-bus windows lie inside the spread (west 1.668 to 1.694, middle 1.599 to 1.663, east 1.584 to 1.604 ns). In release 2.1 the spread was 0.175 ns (1.461 to 1.636 ns).

``make skew-paths`` times the paths into and out of groups of registers on the 160 MHz grade's extraction at slow and fast. Besides three fixed groups (the noise estimator's accumulator, a context bank's mean copy and the through bus's middle stage), it finds the earliest and latest functional ``clk`` register at each corner (arrival midway between early and late, spare flops left out) and adds their register arrays as groups. In run 43 it found these ends and paths, where the fit-lane groups lie under ``gen_lane[0].u_fit_lane``:

.. list-table:: Paths at the ends of the ``clk`` spread, 160 MHz grade, run 43 (ns, ``make skew-paths``)
   :header-rows: 1

   * - Corner, group
     - Setup in
     - Setup out
     - Hold in
     - Hold out
   * - slow, ``u_solver.u_divider.rounding`` (early end, 1.525)
     - +2.174
     - +4.748
     - +0.757
     - +0.732
   * - slow, ``s02_lane`` (late end, 1.718)
     - +3.961
     - +0.512
     - +0.788
     - +0.552
   * - fast, ``u_solver.normal_distance`` (early end, 0.642)
     - +3.609
     - +3.850
     - +0.273
     - +0.091
   * - fast, ``u_front.u_input.beat_data`` (late end, 0.770)
     - +2.565
     - +3.889
     - +0.088
     - +0.062

The tightest is +0.062 ns of hold at fast out of the late end, the input stage's beat register. Of the fixed groups, the noise estimator's accumulator keeps +0.271 ns of setup into it at slow and +0.064 ns of hold out of it at fast. Both hold figures lie below sign-off's +0.075 ns over all paths at fast. The script is our own timing, and the difference was not traced. The floorplan note gives the reasons for keeping the spread (Floorplan, Clock roots).

The spread of each earlier release is given in the release notes.

SRAM clock pins
~~~~~~~~~~~~~~~

The six SRAM clock pins get ``clk`` 0.38 to 0.83 ns ahead of the flip-flop mean at the slow corner in run 43 (0.41 to 0.87 ns in release 2.1), and we keep it so. The clock-tree step sets no target for them, and their Liberty gives ``A_CLK`` no insertion delay, so the tree builder took each as a register clock pin and hung it on a leaf of its own under the same root. On layout n that leaf was three cells from the port for wave0 and wave2, five for wave1 and wave3 and six for the two FIFO SRAMs, against six to eight for the flip-flops. The early clock works as useful skew. The SRAMs hold ``A_DIN`` for 0.98 ns at the slow corner (0.40 ns at fast), which the early clock pays for, and the read paths out of the SRAMs gain the same amount.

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

At 140 MHz both setup rows gain the 0.893 ns between the periods (+1.334 ns into wave2 ``A_MEN`` and +1.458 ns on the fifo0 read data), and the hold rows stay as they are. The table is release 2.0's. ``make signoff`` does not run the script, and it was not run on the layouts of releases 2.1 and 3.0.

The script times more pessimistically than sign-off. On layout n and the same extraction at the slow corner its worst setup slack over the whole block is -0.042 ns at 160 MHz and +0.851 ns at 140 MHz, 0.208 ns below sign-off's +0.166 ns and +1.059 ns, and its worst hold is +0.218 ns on the wave0 ``A_DIN`` path that sign-off times at +0.247 ns. The table is therefore meant for comparing layouts and clock placements. Sign-off's own slack check passed on every SRAM path in both grades in run 43, where its worst hold at every corner ends at an SRAM pin: write data into wave1 at slow and typical (``A_DIN[9]``, +0.211 ns at slow) and the address of the second FIFO SRAM at fast (``A_ADDR[1]``, +0.075 ns).

With the SRAM clocks at the flip-flop mean, write data into wave0 would miss hold by 0.603 ns at slow. In release 1.2 a trial with the tree held to 0.15 ns of skew (commit d7d718b) needed 226 hold cells and left the block's setup 76 ps worse. In run 20 a tree builder bounded to 0.1 ns of skew (layout c) also pulled the SRAM clock pins to the flop mean and cost setup and hold buffers. The tree is left as built. A later layout is checked with ``scripts/sram_clock_paths.tcl``, which prints these paths for one corner and one grade a session (``SRAM_CORNER``, ``SRAM_SDC``).

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path between the two clocks takes any difference between the edges at the two clock pins in full. If ``cfg_clk`` arrives late at its pin, the hold slack from ``clk`` to ``cfg_clk`` and the setup slack from ``cfg_clk`` to ``clk`` shrink by the same amount. If it arrives early, the other two shrink. The allowed skew is therefore the smallest of those slacks, which already hold the block's 0.05 ns hold uncertainty, its 5% OCV on both trees and the imbalance left by the root balancing.

.. list-table:: Worst crossing slack in mode func and the skew it allows, run 43 (release 3.0), both grades (ns, ``make integration-figures``)
   :header-rows: 1

   * - Corner
     - ``clk`` to ``cfg_clk`` hold
     - ``cfg_clk`` to ``clk`` hold
     - ``clk`` to ``cfg_clk`` setup, 140 / 160 MHz
     - ``cfg_clk`` to ``clk`` setup, 140 / 160 MHz
     - ``cfg_clk`` late by at most
     - ``cfg_clk`` early by at most
   * - slow
     - 0.641
     - 0.560
     - 4.548 / 3.655
     - 3.575 / 2.682
     - 0.641
     - 0.560
   * - typ
     - 0.383
     - 0.299
     - 5.465 / 4.572
     - 4.962 / 4.069
     - 0.383
     - 0.299
   * - fast
     - 0.233
     - 0.154
     - 5.983 / 5.090
     - 5.713 / 4.820
     - 0.233
     - 0.154

The hold slacks do not depend on the period, and they set the window in both grades. The chip must deliver each ``cfg_clk`` rising edge to the block's ``cfg_clk`` pin no more than 0.233 ns after and no more than 0.154 ns before the coinciding ``clk`` edge at the ``clk`` pin, with its own OCV counted, in either grade (run 43). At the slow and typical corners the wider windows above apply. In mode shift the hold slacks are the same and setup has more than 36 ns.

Hold repair pads the ``clk`` to ``cfg_clk`` crossings by 0.15 ns more than other paths, which the crossings' setup slack allows. The first layout of release 3.0, with the 0.10 ns of release 2.1, left the late side at 0.164 ns at fast, below the 0.180 ns that the plan keeps (Floorplan, Clock gates of release 2.1), and the larger pad restored it (Layout runs, run 42). Release 2.1, and release 2.2 on its layout, allowed 0.205 ns late and 0.094 ns early.

The window contains those of releases 2.2, 2.0 and 1.2, so a chip built for any of them keeps its ``cfg_clk`` pin placement. The windows of earlier releases are given in the release notes.

``make pin-window-140`` and ``make pin-window-160`` check the window for each speed grade at every corner. Each takes the window of its grade from the integration figures, the worst over the corners in mode func, and times the four crossings again on sign-off's extraction of each corner, once with ``cfg_clk`` delayed at its port by the late bound and once advanced by the early bound. The step prints every slack and a line ``pin_window`` with the grade, both bounds and the worst slack. It fails if a slack falls below -0.001 ns, or if a slack does not move by the shift within 0.001 ns, which would mean that the timer ignored the source latency. ``make pin-window-bad`` moves each bound 0.020 ns past the window in turn and passes only when the check then fails on that side. On the layout of release 3.0 both grades passed (run 43)::

    pin_window 140 cfg_clk_late 0.233 cfg_clk_early 0.154 worst 0.000 (fast late clk cfg_clk hold) passed
    pin_window 160 cfg_clk_late 0.233 cfg_clk_early 0.154 worst 0.000 (fast late clk cfg_clk hold) passed

At the fast corner the late bound took the ``clk`` to ``cfg_clk`` hold slack to 0.000 ns and the early bound the ``cfg_clk`` to ``clk`` hold slack to -0.000 ns as printed, so each bound was used in full. With the bounds moved to 0.253 ns late and 0.174 ns early, each side failed at fast with -0.020 ns.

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

Both resets are active low and asynchronous at the port, and both clocks must run while either is low. Each passes a two-flop synchronizer in its own domain, so the domain enters and leaves reset on its own clock edges, two cycles after the port changes. Inside the block each synchronized reset reaches its registers through a buffer tree (Reset trees). Sign-off's worst recovery slack at the slow corner is +3.58 ns in the 160 MHz grade and +4.47 ns in the 140 MHz grade (run 43, release 2.1: +3.49 and +4.38 ns). The path from each reset pin to the first synchronizer stage is bounded at 3.5 ns inside the block, and the chip can drive the pins from any domain.

Either reset can be asserted alone:

- ``rst_n`` alone returns the datapath, the output FIFO and the stream to idle, holds ``m_axis_tvalid`` at 0 and clears the counters, while the configuration registers keep their values and AXI4-Lite keeps working.
- ``cfg_rst_n`` alone returns every configuration register to its reset value at one ``cfg_clk`` edge, so no further shot is accepted until software sets ``CTRL.ENABLE`` again, and holds the AXI4-Lite ready and valid outputs at 0. Shots already accepted finish.
- Neither issues a command in the other domain.

The full list is in the interface note (KAMPALA-FWC interface, Clocks and resets).

The through bus has no reset, so ``ir_out_data`` keeps following ``ir_in_data`` three ``clk`` cycles later through a reset of either domain or both. After power-up it is unknown for the first three cycles. The testbench compares ``ir_out_data`` with ``ir_in_data`` of three cycles before at every ``clk`` edge, also in its ``reset_core``, ``reset_cfg`` and ``reset_both`` tests, which passed on the RTL, the synthesized netlist and the final netlist in both sign-offs of run 43. The own check ``through_bus`` traces all 98 bits through exactly three register stages in the final netlist of run 43.

Reset trees
~~~~~~~~~~~

Every load of every net of both reset trees, leaves included, lies within 400 um of its driver, measured along the shortest route round the SRAM rows. A row of SRAMs counts as one obstacle, so the reset nets leave the passages to other nets, and no cluster spans a row. Repeaters are spread along that route, every tree driver is held FIRM at its cluster centre through the timed placement, and every reset-tree net has double spacing (Floorplan, Ties and buffer trees). In run 43 the router's crosstalk estimate flagged no net at any stage that repairs (placement, clock tree, global routing and the repair on extracted wires, ``make crosstalk-flags``). On release 2.1's layout it flagged ``reset0_tree_2`` at placement (0.65 of the supply) and ``reset1_tree_177`` at global routing (0.64). The trace of those nets and the fix are in the record of run 42 (Layout runs, run 42).

``make reset-trace`` gives the three reset-tree nets with the largest coupled share on sign-off's extraction and on the router's own extraction of the routed database, at the typical corner with the load pins from the typical Liberty.

.. list-table:: Reset-tree nets with the largest coupled share, run 43, typical corner (``make reset-trace``)
   :header-rows: 1

   * - Extraction
     - Net
     - Wire (fF)
     - Pins (fF)
     - Coupled (fF)
     - Share
     - Charge-sharing bound (mV)
   * - sign-off
     - ``reset1_tree_178``
     - 43.55
     - 17.05
     - 15.72
     - 0.259
     - 311.2
   * - sign-off
     - ``reset1_tree_170``
     - 75.70
     - 85.33
     - 9.46
     - 0.059
     - 70.5
   * - sign-off
     - ``reset1_tree_25``
     - 1.38
     - 5.10
     - 0.08
     - 0.012
     - 14.0
   * - router
     - ``reset1_tree_173``
     - 71.25
     - 25.70
     - 42.68
     - 0.440
     - 528.3
   * - router
     - ``reset1_tree_178``
     - 43.17
     - 17.05
     - 25.08
     - 0.417
     - 499.8
   * - router
     - ``reset1_tree_194``
     - 39.60
     - 17.05
     - 21.25
     - 0.375
     - 450.2

The share is the coupled capacitance over the net's wire and pin capacitance, and the bound is that share of 1.2 V, the glitch that full charge sharing would give with the driver off. The driver holds the net, so a real glitch is smaller. No figure against the noise margin of the reset pins was worked out. Sign-off's extraction grounds every coupling capacitor below 0.1 fF, so its share counts only the larger couplings, and with double spacing most reset-tree nets show almost none there. The router's extraction keeps every coupling and gives larger shares. ``reset1_tree_178`` is among the three on both.

Over the 221 reset-tree nets, the farthest load lies 392.7 um from its driver along the route round the SRAMs (``reset1_tree_168``) at every stage of the layout. Four leaves have a load 171 to 269 um from their driver, beyond the 150 um leaf diameter, because the load moved in the timed placement after its cluster was built while the driver stayed FIRM (``reset1_tree_109`` 269 um, ``reset1_tree_111`` 225 um, ``reset1_tree_39`` 200 um and ``reset1_tree_94`` 171 um). They are within the 400 um reach and not flagged. The worst transition on a reset-tree net at slow on sign-off's 160 MHz extraction is 0.147 ns on the leaves (``sg13g2_buf_4``), 0.105 ns on the ``sg13g2_buf_8`` nets and 0.189 ns on the ``sg13g2_buf_16`` nets (``scripts/reset_slew.tcl``), all within the 0.2 ns that the floorplan note gives the leaves.

Power
-----

The supplies are VDD and VSS at 1.2 V nominal (1.08 V and 1.32 V at the slow and fast corners). The six SRAMs take VDD on both their periphery and array pins, joined inside the block.

.. list-table:: Power of release 3.0, run 43
   :header-rows: 1

   * - Figure
     - 140 MHz
     - 160 MHz
     - Source
   * - Power on the testbench workload, typical corner
     - 26.37 mW at 35 kHz shots, of which 7.03 mW (27%) in the clock network and 0.73 mW (2.8%) in the SRAMs
     - 30.14 mW at 40 kHz shots, of which 8.04 mW (27%) in the clock network and 0.83 mW (2.8%) in the SRAMs
     - sign-off figure ``power_mw``, mode func
   * - Leakage, slow corner
     - 60.35 uW, of which 6.53 uW in the SRAMs
     - the same
     - ``make integration-figures``
   * - Leakage, typical corner
     - 12.99 uW, of which 0.99 uW in the SRAMs
     - the same
     - ``make integration-figures``
   * - Leakage, fast corner
     - 28.89 uW, of which 2.35 uW in the SRAMs
     - the same
     - ``make integration-figures``
   * - Static drop, VDD
     - 1.82 mV (0.15%), limit 3%
     - 2.08 mV (0.17%), limit 3%
     - sign-off ``ir``
   * - Static drop, VSS
     - 1.54 mV (0.13%), limit 3%
     - 1.77 mV (0.15%), limit 3%
     - sign-off ``ir``

The workload starts a shot every 4,000 ``clk`` cycles in both grades, which is 35 kHz at 140 MHz and 40 kHz at 160 MHz (KAMPALA-FWC specification, Power). Each grade's power and drop above hold at its own shot rate, so the 160 MHz figures are those of the higher rate.

Against release 2.2 (26.02 and 29.74 mW, run 35) the workload power rose by 1.3% in both grades. Most of the rise is in the clock network, 7.03 and 8.04 mW against 6.82 and 7.80 mW in release 2.1. The fall of release 2.1 from release 2.0, 27.9% in both grades, and its causes are in the release notes (Release notes, Release 2.1).

The workload power comes from the activity of the testbench's sustained workload, simulated without cell delays, so glitch power is left out. Each grade's sign-off runs the workload at its own clock. Both spend about the same energy on it (7,471 nJ at 140 MHz and 7,471 nJ at 160 MHz in run 43), and the 160 MHz grade spends it in less time, so its power and its drop are higher. The leakage figures take the kit's Liberty of each corner with the functional constraints and the default static probability of the power analysis, not the workload's states. At the typical corner sign-off's leakage on the workload's activity is 12.94 uW in both grades. The 40 spare flops run on the free-running clock, so they draw clock power on the workload.

TopMetal2 grid
~~~~~~~~~~~~~~

The block's supply pins are its TopMetal1 straps. They are 4.0 um wide and run the full height of the core, one VDD and one VSS strap every 100.8 um, so a strap of either net stands every 50.4 um. In run 43, as in runs 16, 20, 26 and 31, the first VSS strap spans x 39.04 to 43.04 um and the first VDD strap x 89.44 to 93.44 um.

The drop analysis feeds each rail where the chip's TopMetal2 straps are taken to cross the TopMetal1 straps, every 150 um along each strap (160 points a net, at y 86 um and every 150 um above it, the same for both grades), and it takes the supply there as ideal. The chip's TopMetal2 grid must therefore:

- cross the block west to east with a VDD strap and a VSS strap at a pitch of 150 um or closer,
- join each of them by TopVia2 to every TopMetal1 strap of its own net that it crosses, and
- bring the supply to those crossings with its own drop, which adds to the block's.

If the chip holds the block to the same 3% per rail (36 mV), its grid may drop the rest to the crossings. That is 33.9 mV on VDD and 34.2 mV on VSS in the 160 MHz grade, and 34.1 mV and 34.4 mV in the 140 MHz grade (run 43).

Test
----

Every flip-flop is a scan flop. The block has eight chains, each with its own ``scan_in`` and ``scan_out`` port, and no chain changes clock.

.. list-table:: Scan chains, run 43, own check ``scan_shift``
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

- Shift runs both clock ports at 25 MHz and in phase, with ``scan_en`` and ``test_mode`` at 1 and both resets held high. Shift has its own clocks, so both grades time it alike. Sign-off timed it at +29.86 ns of setup slack and +0.075 ns of hold slack in both grades (run 43). The chains hold the 40 spare flops.
- ``test_mode`` at 1 bypasses both reset synchronizers, so the reset ports act directly on the registers.
- Each ``scan_out`` is driven by the last flip-flop of its chain in every mode, so its value in functional mode means nothing.
- The SRAMs' built-in self-test ports are tied off inside the block (``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` inputs at 0), and each SRAM's ``A_DLY`` is tied to 1. The SRAMs can only be tested through the functional path.
- In functional mode ``scan_en`` and ``test_mode`` must be tied to 0.

Changing from release 2.2
-------------------------

Release 2.2, and release 2.3, its testbench release, put ECO 2 in as a metal-only change on the layout of release 2.1 (Release notes, Release 2.2 (ECO 2)). Release 3.0 has the same function on a new layout, so a chip built for release 2.2 keeps its floorplan and takes new views.

.. list-table:: Release 3.0 against release 2.2, for a chip built for release 2.2
   :header-rows: 1

   * - Item
     - What the chip keeps or must do
   * - Outline, pins, pin order and pin shapes
     - Keeps them. The abstract equals release 2.2's and 1.2's (``make views-lef-compare``, run 43).
   * - Supply straps
     - Keeps its TopMetal2 grid. The TopMetal1 straps stand at the same places, and TopMetal2 is empty.
   * - Function and ``ID``
     - Keeps its software. The MAD floor and ``ID`` 0x4657_4303 are those of release 2.2, and the lockstep test finds every port equal in every cycle (Lockstep against release 2.2).
   * - Views
     - Takes the new netlist, the GDS, and the timing models, parasitics and SDC files of its grade (Hand-off views), because every cell and wire was placed and routed again. Its antenna check needs the new abstract.
   * - ``cfg_clk`` pin window
     - Keeps its clock pins. The window is now 0.233 ns late and 0.154 ns early in both grades, which contains release 2.2's 0.205 and 0.094 ns.
   * - Timing budgets
     - Unchanged. Sign-off meets the port budgets in both grades (KAMPALA-FWC specification, Port budgets).
   * - Power and drop
     - Takes the figures of release 3.0 (Power). The workload power is 1.3% higher, and the static drop is no larger than release 2.2's.

Changing from release 2.0 or 2.1
--------------------------------

A chip built for release 2.0 or 2.1 keeps its floorplan, its supply grid and its clock pins, since the abstract keeps release 1.2's outline and pins (Pins) and the ``cfg_clk`` window contains theirs (Skew between the clock pins). It must take the new netlist, the GDS, and the timing models, parasitics and SDC files of its grade, and its power and drop budgets can take the figures of release 3.0 (Power). A shot whose MAD is below 0x0010 can give other records than before ECO 2, and software that reads the version in ``ID`` must accept 3. The release notes list what each release asks of a chip built for the release before (Release notes).

ECO 1
-----

ECO 1 changes the function at two registers and one record bit (word 10 bit 9 ``SATURATED``, ``STATUS[5]`` ``SATURATION_SEEN`` and ``ID`` 0x4657_4302, see the interface note). From release 2.0 the RTL carries it, so every view and figure of this note includes it and one set of views serves both grades. Its delivery in release 1.2 as a metal-only change is described in the release notes (Release notes, Release 1.2 (ECO 1)). ECO 2 followed the same path, metal-only in release 2.2 and in the RTL from release 3.0.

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
- Crosstalk. Sign-off has no crosstalk check. The router's own estimate flags no net at any stage in run 43, and its model is the router's own. No figure against the noise margin of the reset pins was worked out, and the coupling figures are bounds with the driver off (Reset trees).
- The obstructions of the abstract. The comparison with the abstracts of releases 1.2 and 2.2 reports obstructions (the same 6 shapes in run 43) but does not fail on them.
- SRAM paths against sign-off. On layout n ``scripts/sram_clock_paths.tcl`` read 0.208 ns less setup slack than sign-off at the slow corner and about 0.03 ns less hold slack, and the difference was not traced.
- A metal-only change on the spare cells of release 3.0. All 840 spare cells in the 40 clusters are free, and no change has been tried on them.
- The SRAM clock paths of release 3.0 with ``scripts/sram_clock_paths.tcl``. The table in SRAM clock pins is release 2.0's.
- The hold slack of ``make skew-paths`` against sign-off. At fast the script gives +0.062 ns out of the input stage's beat register and +0.064 ns out of the noise accumulator, below sign-off's worst hold of +0.075 ns, and the difference was not traced.
