Run 17: ECO 1 on the release 1.2 base
=====================================

ECO 1 adds the ``SATURATED`` bit to word 10 of the window record, sets
``STATUS.SATURATION_SEEN`` at the edge that writes such a word into the output FIFO,
clears it with ``COMMAND.CLEAR`` and ``rst_n``, and raises the version in ``ID`` to 2. It
goes in as a metal-only change on the final layout of run 16. The base's RTL, scripts and
database stay as they are. ``eco/eco1`` holds the patches of the specification, model and
vectors, of the RTL and of the testbench, which ``make eco1-src`` applies to a copy under
``build/eco1/src``, and the ECO script ``eco/eco1/eco1.tcl``. Run 17 is ``make eco1`` and
``make eco1-signoff`` of the flow and script of commit 0aab7fa, on eight cores. It ended with 30 checks passed and only ``record`` failed, because
``runs/signoff.csv`` had no row for ``kampala_fwc_eco1`` before the recording run::

    PASS  frozen       6 of 6 items passed, 203 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 714 s
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kampala_fwc_eco1: run once with --record, and commit it

The own checks passed on the ECO's final netlist (7 of 7) and all planted faults were
found (6 of 6). The equivalence check proved the final netlist equal to the patched RTL,
and found the planted fault of ``make eco1-equiv-bad``.

The patch
---------

Synthesis of the patched RTL gives 45,102 cells and 6,944 registers, 38 cells and two
registers more than the base. That netlist is the ECO level's synthesized design, and
sign-off's ``equiv`` compares the final netlist with it. The change itself is small:

- bit 9 of the write data takes ``win_peak == 4095`` when the packer writes word 10;
- a register (``saturated_write``) follows that write into the write register, so the flag
  sets at the edge at which the FIFO takes the word;
- the flag register holds, clears on the counter clear pulse and sets on
  ``saturated_write``;
- read data bits 0, 1 and 5 take the new ``ID`` and ``STATUS[5]``.

``eco/eco1/eco1.tcl`` finds every net that the change needs in the base's final database
by query, with the procedures of ``eco/eco_queries.tcl``, which evaluate the Liberty
function of each cell:

============================  ================================================================
Net                           How it is found
============================  ================================================================
``win_peak`` bits 11:0        In the cone of write-data bits 63:52, the net with the smallest
                              support that holds the twelve peak copies of its bit and follows
                              them (all 1 against all 0) both idle and in the word-10 cycle.
                              Eight of the twelve are the inverse.
Word-10 select                A net whose support is ``raw_pending`` and ``result_left``, and
                              whose function is ``!raw_pending & result_left == 3``
                              (``_04551_``).
Counter clear pulse           A net whose support is ``clear_level`` and ``level_seen``, and
                              whose function is ``clear_level & !level_seen``, found inverted
                              (``_01527_``).
Read address                  The outputs of the port buffers of ``s_axil_araddr[11:2]``. The
                              buffer of bit 9 already drove eight loads, so that bit is taken
                              behind one of its inverters.
``cfg_clk`` reset             The leaf of the ``cfg_clk`` reset tree with the fewest loads.
============================  ================================================================

The logic is built from nand2 and nor2 trees with inverters where a sense must turn, on the
free spare of each kind nearest the pins it joins:

- ``saturated``, an AND of the twelve peak bits and the word-10 select, 13 cells;
- an or2 into the D pin of ``write_data[9]`` and a spare flop for ``saturated_write``;
- a second spare flop for the flag, with two nor2 and an inverter for hold and clear;
- the read decode of ``ID`` and ``STATUS`` (word addresses 0 and 0x00C) and the gating
  with the reset, with or2 into bits 1 and 5 and an and2 into bit 0, 24 cells.

===============================  ======
Spare cells used                 Count
===============================  ======
``sg13g2_nor2_1``                18
``sg13g2_nand2_1``               11
``sg13g2_inv_1``                 8
``sg13g2_or2_1``                 3
``sg13g2_and2_1``                1
``sg13g2_sdfrbpq_1``             2
Total, from clusters 14, 15      43
and 21 to 24
===============================  ======

The two spare flops were on the chains already, so the chains keep their lengths (the own
check ``scan_shift`` on the ECO's netlist). The script tied no pin, so no spare tie is in
use. 713 spare cells remain.

Routing and masks
-----------------

The script took the wires off the 96 nets that it touched (41 new nets, the nets whose
loads changed and the tie nets of the spare inputs it used), routed them with the global
router in incremental mode and the detailed router, and wrote the database, DEF, netlist
and parasitics. The global router saw two antenna violations on the new routes, and
``check_antennas`` found none after detailed routing, so no diode was needed. Sign-off
counts 110 nets routed again. Against the base's DEF, 14 nets that the script did not
touch were moved by the router, among them ``clknet_leaf_264_clk`` and
``reset1_tree_2``.

``make eco1-masks`` compares the two GDS layer by layer. The same 146,030 kit cells stand
in the same places, so no front-end mask changes:

==============  ===================================  ======================
Layer           Difference                           Mask
==============  ===================================  ======================
Metal1          109.7 um2 over 196 shapes            changed
Via1            6.8 um2 over 200 shapes              changed
Metal2          216.7 um2 over 382 shapes            changed
Via2            14.6 um2 over 404 shapes             changed
Metal3          1,188.1 um2 over 306 shapes          changed
Via3            8.9 um2 over 247 shapes              changed
Metal4          1,101.1 um2 over 218 shapes          changed
Via4            7.3 um2 over 202 shapes              changed
Metal5          2,466.0 um2 over 98 shapes           changed
TopVia1,        none                                 same
TopMetal1,
TopVia2,
TopMetal2
==============  ===================================  ======================

Nine masks change. The router was given Metal1 to Metal5 as in the base, and 13 of the
ECO's own nets run partly on Metal5, among them the saturation tree's nets between
clusters 14 and 15 and the read decode's nets in the register file. The abstract
of the ECO is the base's line for line, antenna areas included (``make eco1-views``).

Timing, drop and power
----------------------

==========================================  ============  ============
Sign-off figure                             Run 16        Run 17
                                            (base)        (ECO 1)
==========================================  ============  ============
Setup slack, func, slow (ns)                +0.716        +0.674
Setup slack, func, typ, fast (ns)           +2.207,       +2.207,
                                            +2.627        +2.626
Setup slack, shift, slow (ns)               +29.22        +28.00
Hold slack, slow, typ, fast (ns)            +0.177,       +0.177,
                                            +0.110,       +0.110,
                                            +0.058        +0.058
Static drop, VDD, VSS (mV)                  1.80, 1.41    1.80, 1.41
Power on the workload, typical (mW)         34.904        34.910
``clk``, ``cfg_clk`` mean arrival, slow     1.564, 1.469  1.565, 1.471
(ns)
Wire length (m), vias                       3.066,        3.079,
                                            412,529       413,066
Fit latency, fit cycles, dropped shots      18, 2,642, 0  18, 2,642, 0
Cells added, removed, moved, resized        ..            0, 0, 0, 0
==========================================  ============  ============

The worst setup path at the slow corner in mode func now runs through the change, from
``u_packer.result_left[1]`` through the word-10 select, the ``win_peak`` mux, five spare
gates of clusters 14 and 15 and the or2 into ``write_data[9]``, with +0.674 ns. Its two
longest nets are the spare nand2 of cluster 14 driving 44 fF towards cluster 15 (0.636 ns)
and the or2 driving 53 fF to the flop (0.398 ns). Sign-off's report
(``timing/func/slow_1p08V_125C/setup.rpt``)::

    Startpoint: u_packer.result_left[1]$_DFFE_PN0P_
    Endpoint: u_packer.write_data[9]$_DFF_P_
         1   44.2868    0.4770    0.6363    6.5455 v spare_14_nand2_1_4/Y (sg13g2_nand2_1)
         1   53.1471    0.3419    0.3984    7.4536 ^ spare_15_or2_1_2/X (sg13g2_or2_1)
                                            0.6740   slack (MET)

``make eco1-paths`` lists the register inputs behind the change on sign-off's extraction,
in a session of its own at each corner. Its slacks read up to 0.16 ns lower than
sign-off's on the one path that both report (+0.517 against +0.674 ns into
``write_data[9]``), so they rank the paths and are not sign-off figures:

===============================================  ===========  ==========
Register input (``make eco1-paths``)             Setup, slow  Hold, fast
===============================================  ===========  ==========
``u_packer.write_data[9]``                       +0.517       +0.433
``saturated_write`` (``spare_15_sdfrbpq_1_2``)   +0.843       +0.283
flag (``spare_22_sdfrbpq_1_1``)                  +5.352       +0.252
``u_axil_regs.s_axil_rdata[0]``                  +2.205       +0.471
``u_axil_regs.s_axil_rdata[1]``                  +2.289       +0.331
``u_axil_regs.s_axil_rdata[5]``                  +2.889       +0.423
===============================================  ===========  ==========

Sign-off's worst hold at every corner is still the base's (write data into wave0,
+0.058 ns at fast), so no path through the change comes near it.

First attempt
-------------

The first run of the script on this base tapped the read address at the port buffers
alone, and sign-off failed ``electrical`` on one pin: ``input4401/X`` (bit 9 of
``s_axil_araddr``) drove nine loads, against the limit of eight, in every mode and corner.
Every other check passed, DRC with the kit's extra rules too. The script now takes a net
that already has eight loads behind one of its own buffers or inverters that has room,
turning the sense for each inverter, and stops if any touched net ends over eight loads.
That cost one more inverter (43 spare cells against 42).

Not checked
-----------

- Crosstalk on the new nets, which sign-off does not check.
- Masks were not held: a router that kept the other nets and some layers fixed would
  change fewer masks. Only the layers that changed are reported.
- The patched unit testbench of the packer and register file (``tests/unit/back_tb.sv``)
  was not updated, and the unit tests run on the base alone.
