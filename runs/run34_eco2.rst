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
