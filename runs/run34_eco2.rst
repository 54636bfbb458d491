Runs 34 to 36: ECO 2 on release 2.1's layout
=============================================

ECO 2 floors the noise MAD at 0x0010 where the threshold is formed, keeps the measured MAD
in the header and raises the version in ``ID`` to 3 (KAMPALA-FWC specification, Noise
estimate). It goes in on the spare cells of release 2.1's final database, metal only.
Run 34 is the development of the ECO script on the final database of run 32 (equal to run
31's), with six layouts and one sign-off trial at 160 MHz. Run 35 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of d0e92b1, and run 36 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of the release commit. Both clones lay beside
the project's folder, so that the lock was compared, each with an empty build folder.

The change in the netlist
-------------------------

The threshold's shift-and-add forms ``product[23:8] + (multiplier[0] ? F : 0)`` in one
17-bit ripple adder and writes the sum to ``product[23:7]``, where F is the floored MAD.
The MAD register also feeds the header's copies and its own hold path, which keep the
measured value. The path from the MAD register through the adder to ``product[22]`` had
+0.908 ns of setup slack at 160 MHz on the router's extraction, and it is the only place
where the floor can act.

A first script floored all five low bits of the adder's MAD input (bits 3:0 cleared and
bit 4 set when bits 15:4 are all 0), with the gates taken from the spare cluster nearest
to their inputs. Four gate levels for the 12-bit zero test, wires of up to 1,055 um
between clusters on X1 gates, and the whole carry chain behind them gave -3.003 ns. The
final script leaves MAD bits 3:0 wired to the adder as they are, so that the carry chain
starts as early as before, and makes three changes that are together equal to the floor:

- bit 4 of the adder's MAD input is set when the MAD is low (``eco_mad_floor_4_0``),
- the carry out of bits 3:0 is cleared when the MAD is low (``eco_mad_carry``), and
- ``product[10:7]`` load ``product[11:8]`` outside phase ROUND when the MAD is low, the sum
  of bits 3:0 with nothing added (``eco_product_next_*``, one mux2 each).

The script finds the carry net and the ROUND decode by their functions, evaluated on the
cells' Liberty functions over every value of the registers that they read, and stops when
either is missing or a MAD load's cone reaches other registers. The zero test of bits
15:8 sits in the cluster nearest to their flops and crosses to the cluster nearest to the
adder on the cluster's ``sg13g2_buf_8``. Bits 7:4 join there, next to the gates that
feed the adder. The ``ID`` change ORs a read of word 0 outside reset into read data bit 0,
as ECO 1 did for its bits.

Run 34
------

Setup on the router's extraction at 160 MHz after each layout of the ECO script
(``make build/eco2/pnr/6_eco.gds``, about 15 s each at eight threads):

====  ===========================================================  ===========
Try   Change                                                       WNS (ns)
====  ===========================================================  ===========
1     MAD bits 4:0 floored, gates from the nearest spares          -3.003
2     pairs of MAD bits by nor2 on Q or nand2 on Q_N, each floor   -0.930
      gate next to its load
3     bits 3:0 left wired, carry out of bits 3:0, bit 4 and        -0.510
      ``product[10:7]`` changed instead
4     the zero test in two clusters, next to the flops and the     -0.166
      adder
5     bits 15:8 reduced to one net, driven across by a buf_8       +0.071
6     low driven by an inv_4 to its four mux selects                +0.071
====  ===========================================================  ===========

From try 5 on, the worst path is the base's own (the fit lane, +0.071 ns, as in release
2.1's layout), and the nets of the change keep +0.325 ns. Try 4's worst stage was a nor2_1
that drove 507 um across to the adder's cluster (0.712 ns).

A sign-off trial of try 6 at 160 MHz (``signoff run signoff/kampala_fwc_160_eco2.toml``,
before the testbench patch was in) passed frozen (7 of 7, 0 cells added, removed, moved or
resized, 105 nets rerouted), equiv, rtl, structure, crossings, the planted swapped gate
(faults 1 of 1), timing (setup +0.184 ns at slow, hold +0.070 ns at fast, the figures of
release 2.1), the clock arrivals within 1 ps of release 2.1's, DRC (1,501 s) and LVS. The
bench, gatesim, coverage, mutants, power and drop failed on the old testbench's ``ID``
value, as they must.

The equivalence tool alone was run on the ECO's final netlist against the patched RTL
(the same script as ``make equiv``). It ended undecided after its 600 s budget with 49
compare points open, on registers without a partner (the spare flops, the clock-gate
copies, registers that no port reads), so sign-off's equiv and rtl checks carry the
proof (Tools, ECO 2).

Run 35
------

``make -k signoff SIGNOFF_FLAGS=--record`` from a clean clone of d0e92b1 rebuilt release
2.1's database from the RTL, with a final DEF equal to runs 31 and 32 byte for byte
(sha256 c0095316878800a8...), and ECO 2 on it. Every step passed (exit 0, 127 minutes
at eight threads):

::

    SIGNOFF PASS kampala_fwc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kampala_fwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kampala_fwc_160_eco2: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS kampala_fwc_eco2: 31 passed; not applicable: rebuilt, levels, record

Spare cells used by cluster, from the ECO's change report (``6_eco.changes.rpt``):

=======  ====  ================================================================  ====
Cluster  Used  Function                                                          Left
=======  ====  ================================================================  ====
17       10    bits 7:4 of the zero test, high and low, carry, MAD bit 4,        11
               product bit 7
18       1     product bit 9                                                     20
24       2     product bit 10                                                    19
25       6     product bits 8 to 10                                              15
26       8     bits 15:8 of the zero test and its buf_8                          13
33       5     ``ID``: first levels of the test for read address bits 11:2 at 0  16
34       6     ``ID``: last levels of that test, the OR into read data bit 0     15
35       1     ``ID``: a read of word 0 outside reset                            20
=======  ====  ================================================================  ====

That is 12 nand2, 12 nor2, 5 inv_1, 4 mux2, 2 and2, 2 or2, one inv_4 and one buf_8. 801
of the 840 spare cells stay free, and 32 clusters are untouched. The ECO touched 95 nets
(sign-off counts 105 rerouted), and signal wire grew by 12,638 um (0.4%). The router's
DRC and antenna reports of the ECO are empty.

``make eco2-paths`` gives each touched net with its length, slew, stage delay and slack on
sign-off's extraction. The nets of the floor at slow, 160 MHz:

::

    net                                  driver              length loads    slew   stage   setup    hold
    _08342_                              sg13g2_o21ai_1       238.2     1   0.531   0.271   0.281   1.253
    eco_mad_carry                        sg13g2_and2_1        245.6     2   0.255   0.458   0.281   1.253
    eco_mad_floor_4_0                    sg13g2_nand2_1       246.1     1   0.335    0.26   0.225   1.258
    eco_mad_high                         sg13g2_or2_1          30.4     3   0.159   0.269   0.225   1.489
    eco_mad_low                          sg13g2_inv_4         771.3     4   0.196   0.237   3.163   1.489
    eco_mad_set_8_15_buffered            sg13g2_buf_8         523.8     1   0.065    0.19   0.225   1.493

==========  ======  =====================================  =====================================
Grade       Corner  Worst setup on a touched net (ns)      Worst hold on a touched net (ns)
==========  ======  =====================================  =====================================
160 MHz     slow    +0.225 (MAD bit 4 into the adder)      +0.509
160 MHz     fast    +3.672                                 +0.155
140 MHz     slow    +1.118 (MAD bit 4 into the adder)      +0.509
140 MHz     fast    +4.586                                 +0.155
==========  ======  =====================================  =====================================

The longest touched net is the low-MAD select to the four mux2 cells (771.3 um from the
cluster's inv_4). Its stage takes 0.237 ns at slow, within the spare reach of 0.3125 ns
(5% of 6.25 ns) that the floorplan gives an X1 spare (Floorplan, Spare cells).

The other targets of the ECO on its own database:

- Masks (``make eco2-masks``): 142,280 kit cells placed alike, 110 kit cell drawings
  equal, and Metal1 to Metal5 and Via1 to Via4 changed, every other layer equal. The
  moved cell and the added Activ shape failed the comparison (``make eco2-masks-bad``).
- Frozen against release 2.1's final DEF: base layers, placement, clock tree, ports, pins,
  pin order and outline unchanged, with 0 cells added, removed, moved or resized.
- Equivalence: sign-off's equiv and rtl checks passed at both levels, and the swapped
  spare gate failed equiv on 17 registers (``u_front.u_noise.product[10]`` and more).
- Own checks on the ECO's final netlist: 7 of 7, and the 6 planted faults found. Scan
  chains of 983 (six), 978 and 108 flops, all 6,984 on a chain.
- Pin window at both grades with release 2.1's bounds, 0.205 ns late and 0.094 ns early:
  worst 0.000 ns at fast, as on release 2.1. The ECO's own figures give the same window.
- Clock means at slow 1.557 ns (``clk``) and 1.577 ns (``cfg_clk``), functional spread
  0.174 ns, against 1.556, 1.577 and 0.175 ns on release 2.1.
- Views: every view of both grades read back and checked, the abstract equal to release
  1.2's in outline, 491 pins in their order and 529 pin shapes, and the planted view
  faults found.
- Lockstep against release 2.1: 48 of 48 runs passed on the six sets of the patched copy,
  and the raised floor stopped all 24 of its runs.

Figures of the base and the ECO from sign-off:

==========================================  ================  ================  ================  ================
Figure                                      2.1, 140 MHz      ECO 2, 140 MHz    2.1, 160 MHz      ECO 2, 160 MHz
==========================================  ================  ================  ================  ================
Setup, slow, typ, fast (ns)                 +1.077, +2.269,   +1.077, +2.269,   +0.184, +1.376,   +0.184, +1.376,
                                            +2.656            +2.656            +1.763            +1.763
Hold, slow, typ, fast (ns)                  +0.175, +0.120,   +0.175, +0.120,   +0.175, +0.120,   +0.175, +0.120,
                                            +0.070            +0.070            +0.070            +0.070
Scan shift, setup and hold (ns)             +29.61, +0.070    +28.89, +0.070    +29.61, +0.070    +28.89, +0.070
Power on the workload, typical (mW)         26.019            26.023            29.739            29.744
Static drop, VDD and VSS (mV)               1.86, 1.55        1.86, 1.55        2.12, 1.77        2.12, 1.77
Clock arrival at slow, clk, cfg_clk (ns)    1.5564, 1.5774    1.5568, 1.5780    1.5564, 1.5774    1.5568, 1.5780
Clock arrival at fast, clk, cfg_clk (ns)    0.6643, 0.6691    0.6645, 0.6693    0.6643, 0.6691    0.6645, 0.6693
Lines, branches, mutants (%)                98.96, 98.27,     98.96, 98.28,     the same          the same
                                            96.7, 90.0        96.7, 90.0
==========================================  ================  ================  ================  ================

The power of ECO 2 lies 0.02% above release 2.1's at both grades, within the 1% that
the ECO holds. Scan shift lost 0.72 ns of its 40 ns period, on the path from
``s_axil_araddr[8]`` through the ``ID`` gates to read data bit 0 (``spare_34_or2_1_1``).

Run 36
------

``make -k signoff SIGNOFF_FLAGS=--release`` from a clean clone of a19e310, the commit that
carries run 35's rows in ``runs/signoff.csv``, rebuilt both final DEFs byte for byte
(release 2.1's sha256 c0095316878800a8..., ECO 2's 9bbcefed9d6d708b...) and passed every
step (exit 0, 74 minutes):

::

    SIGNOFF PASS kampala_fwc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kampala_fwc_160_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kampala_fwc_eco2: 32 passed; not applicable: rebuilt, levels

The record check passed 21 of 21 items at each level, frozen 7 of 7 and the planted
spare gate 1 of 1 at both ECO levels. The own checks passed on both final netlists (7 of
7 each, 6 of 6 planted faults found), the pin window held at both grades on both layouts,
the masks, the nets of the change, the views of both layouts and the lockstep against
release 2.1 (48 of 48, the raised floor stopping all 24) gave run 35's results.
``runs/signoff_report.txt`` holds the check lines of all four levels.

Not checked
-----------

- The equivalence tool on its own does not decide the ECO's final netlist; sign-off's
  checks carry the proof.
- The mutant draw picked nothing in the floor or ``ID``; the floor's changes were
  planted by hand in copies of the RTL and found by the flat set.
- While a shot below the floor is in flight the lockstep reads no counter at random and
  starts no other shot, and it holds the ECO's own cycle figures of such a shot to bounds.
