Run 3: through-bus input buffers
================================

With the synchronizers kept, the run reached detailed routing with no violations, but
setup failed by 1.08 ns on the through-bus inputs.

Cause and fix
-------------

The port buffers of ``ir_in_data`` could not enter the corridor, whose windows were
exclusive to the register groups and whose rest is blocked. Legalization put them above
the waveform buffer, 170 um north of their pins::

    ir_in_data[87] (in)                    0.283 pF
    input15016/X (sg13g2_dlygate4sd2_1)    0.564 pF  slew 3.520
    u_through_bus.stage1[87]$_DFF_P_/D     slack -1.081 (VIOLATED)

The flow now adds the port buffers, hold buffers, ties and last clock buffers of the bus
to the group of the flop that they serve before each legalization. In run 4 the
through-bus paths met timing and the global router's overflow fell from 15,388 to 331
tracks over the adjusted capacity.

===========================  ========  ========
After routing                Run 3     Run 4
===========================  ========  ========
Setup WNS (ns)               -1.08     +0.18
Setup TNS (ns)               -10.3     0
Hold (ns)                    -0.10     +0.07
===========================  ========  ========

Run 4 also repairs setup on extracted wires after detailed routing, so the two columns
differ in that step too.
