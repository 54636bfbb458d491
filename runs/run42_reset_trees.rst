Run 42: reset trees that the crosstalk estimate does not flag
=============================================================

Release 3.0 lays out the sources with ECO 2 afresh, and it had to clear the router's
crosstalk estimate on the reset trees. The estimate runs in every ``repair_design`` of the
flow (placement, clock tree, global routing, repair on extracted wires) and names the worst
net that a switching neighbour could flip ahead of set or reset pins. Sign-off has no
crosstalk check, so this estimate is the only one the flow has. ``make crosstalk-flags``
now fails when it flags a net at any of those stages, and ``make reset-trace`` lists every
reset-tree net at each stage (``scripts/reset_trace.tcl``) with the coupling of the worst
three on the router's and on sign-off's extraction (``scripts/net_coupling.py``).

We traced the flagged nets first, on release 2.1's layout (run 31's, rebuilt byte for byte
by run 40) and on the new sources laid out with release 2.1's flow unchanged (run 42a,
commit 8fa6b98). The coupling below is the router's extraction of each run's routed
database, at the typical corner, with the load pins from the typical Liberty.

Trace
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Layout
     - Flagged at
     - Net and estimate
     - Driver, loads and wire
   * - release 2.1
     - placement
     - ``reset0_tree_2``, 0.65 of the supply (four nets flagged)
     - A leaf of the ``cfg_clk`` reset tree. Its ``sg13g2_buf_4`` stood at (704, 1253), 7 um
       from the repeater that feeds it, while its eight loads (``clear_level`` and seven
       gates of the register block) lie 246 to 394 um away around (430, 1190). Wire 51.3 fF,
       pins 24.0 fF, coupled 17.5 fF (0.23), the largest neighbour the ``cfg_clk`` clock net
       at 7.9 fF.
   * - release 2.1
     - global routing
     - ``reset1_tree_177``, 0.64
     - A repeater net of the ``clk`` reset trunk, ``sg13g2_buf_16`` at (976, 508) to one
       ``sg13g2_buf_8`` at (898, 282). The load is 304 um away straight, but the upper
       waveform row lies between them, and the route ran 1,013 um round it through the
       passage. Wire 102.5 fF, coupled 30.5 fF (0.27), the largest neighbour a
       ``scan_en`` tree net at 14.6 fF.
   * - run 42a
     - placement
     - ``reset1_tree_169``, 0.64
     - A trunk net of the ``clk`` reset tree, ``sg13g2_buf_16`` at (1633, 898) with seven
       loads 24 to 315 um away in four directions, a box of 980 um, routed to 1,757 um.
       Wire 178.8 fF, pins 76.9 fF, coupled 59.2 fF (0.23).
   * - run 42a
     - global routing
     - ``reset1_tree_177``, 0.64
     - As in release 2.1: 318 um straight from (994, 505) to (896, 285), 959 um round the
       upper row, routed 1,170 um. Wire 112.2 fF, coupled 24.2 fF (0.20).

Two causes show. The leaf drivers were not held through the timed placement, which drew
``reset0_buffer_2`` 300 um towards the root, as it had drawn the trunk drivers before
release 1.2. And the 400 um reach was measured straight: a trunk net whose ends lie on two
sides of an SRAM row runs three times that far round it, and its repeaters were spread on
the straight line over the SRAMs, where the legalizer pushed them off. The star net
``reset1_tree_169`` had no load beyond the reach, but its trunk cluster was built with a
1,350 um diameter across the fit engine, and its wire came to 1,757 um.

Fix
---

``flow/buffer_trees.tcl`` and the routines in ``flow/queries.tcl``:

- Every load of every net of both reset trees, leaves included, stays within 400 um of its
  driver, measured along the shortest route round the SRAMs. A row of SRAMs counts as one
  obstacle, with its corners outside the halo and inside the core, so the reset trees
  leave the passages to the channels' nets. Repeaters, copies of the driver, are spread
  along that route.
- No cluster spans a row: a point whose route from the cluster's centre is longer than the
  cluster diameter goes to a later cluster. A centre that falls on an SRAM is moved to the
  nearest point outside its halo.
- Every reset-tree driver, leaves included, stays FIRM at its cluster centre through the
  timed placement, and every reset-tree net gets the double-spacing rule that only the
  trunks had.

The leaf diameter of 150 um, the 400 um reach and the buffer cells are unchanged. The
``scan_en`` tree keeps its clusters, and only a cluster centre that falls on an SRAM is now
moved outside its halo before legalization. A first try with the passages open sent one double-spaced trunk net
(``reset1_tree_176``) up the passage of the upper row, and global routing then ended 21
edges over, 19 of them in a column along that passage. With the rows as one obstacle no
reset net uses a passage, and the count fell to 7.

Results
-------

Run 42b is the fix at commit 847e549, laid out and signed off at 160 MHz in a scratch
folder (``make -k signoff``, stopped after the 160 MHz level passed). The estimate flagged
no net at any stage. Its ``cfg_clk`` pin window came out at 0.164 ns late at the fast
corner, below the 0.180 ns it must keep, so hold repair now pads the ``clk`` to
``cfg_clk`` crossings by 0.15 ns more than other paths (0.10 ns before). With that, run
42c gave 0.233 ns late and 0.154 ns early at 160 MHz and still no flag.

Run 43, the record run of release 3.0 (clean clone of a28c421, the fix and the crossing
hold margin below), gave the same layout figures as the trial, and its ``make
reset-trace`` and ``make crosstalk-flags`` gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.1 (run 40)
     - Run 42a
     - Run 43
   * - Nets flagged by the crosstalk estimate (placement, clock tree, global routing,
       repair on extracted wires)
     - 4, 0, 1, 0
     - 1, 0, 1, 0
     - 0, 0, 0, 0
   * - Reset-tree nets
     - 206
     - 208
     - 221
   * - Farthest load from its driver along the route round the SRAMs
     - 980 um
     - 1,088 um
     - 393 um
   * - Longest reset-tree wire, routed
     - 1,013 um (``reset1_tree_177``)
     - 1,757 um (``reset1_tree_169``)
     - 1,121 um (``reset1_tree_175``, eight loads)
   * - Largest coupled share on sign-off's extraction
     - 0.240 (``reset1_tree_111``)
     - not signed off
     - 0.259 (``reset1_tree_178``)

``reset0_tree_2`` now has its eight loads within 38 um of its driver, and
``reset1_tree_177`` is a 220 um net routed in 225 um. The worst transition on a reset-tree
net at slow on sign-off's 160 MHz extraction is 0.147 ns on the leaves, 0.105 ns on the
``sg13g2_buf_8`` nets and 0.189 ns on the ``sg13g2_buf_16`` nets, within the 0.2 ns that
the floorplan note gives the leaves. Four leaves have a load 171 to 269 um from their
driver (``reset1_tree_109``, ``111``, ``39``, ``94``): the load moved in the timed
placement after its cluster was built on the first one, and the driver stayed FIRM. They
are within the 400 um reach and not flagged.

Three nets with the largest coupled share, typical corner, load pins from the typical
Liberty, and the glitch that full charge sharing would give at 1.2 V::

    sign-off's extraction (couplings below 0.1 fF grounded)
    net                   wire_fF  pins_fF coupled_fF  share glitch_mV  largest neighbours (fF)
    reset1_tree_178         43.55    17.05      15.72  0.259     311.2  _37958_ 8.70, _37601_ 4.33, ..._u_pipe.s05_valid 1.84
    reset1_tree_170         75.70    85.33       9.46  0.059      70.5  scan_enable_tree_1075 3.83, _26586_ 1.89, scan_enable_tree_608 1.52
    reset1_tree_25           1.38     5.10       0.08  0.012      14.0  ..._wave_buffer.g_macro[0].read_copy[22] 0.08, ...

    the router's extraction of the repaired database (all couplings kept)
    reset1_tree_173         71.25    25.70      42.68  0.440     528.3  net4732 6.58, u_front.u_input.beat_data[89] 4.74, _19009_ 4.49
    reset1_tree_178         43.17    17.05      25.08  0.417     499.8  _37958_ 10.53, _37601_ 4.43, clknet_leaf_16_clk 3.47
    reset1_tree_194         39.60    17.05      21.25  0.375     450.2  ..._solver.h_c[22] 3.27, u_packer.write_data[30] 3.25, ...

Sign-off's extraction grounds every coupling below 0.1 fF, so with double spacing most
reset-tree nets show almost none there, while the router's extraction keeps them all. The
glitch figure is a bound with the driver off; the driver holds the net, so a real glitch
is smaller. On release 2.1's layout the same report on sign-off's extraction gave 0.240,
0.225 and 0.212 (``reset1_tree_111``, ``109``, ``80``).

Not checked: the estimate's own model is the router's and is not documented, so the trace
gives the geometry and the extracted coupling beside it. Sign-off has no crosstalk check,
and no figure against the reset pins' noise margin was worked out.
