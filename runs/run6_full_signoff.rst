Run 6: whole sign-off
=====================

The RTL of commit ebf6324 went through the flow to GDS, and the whole sign-off ran on it,
decks included::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS kampala_fwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix
-------------

A whole sign-off of the layout just before this run failed only its electrical check,
on the same two long enable wires as in run 4 and on a port without a buffer::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_front.u_wave_buffer.g_macro[3].u_register_gate.u_cell/GATE 2.635 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _58094_/Y 316.7 fF (at most 300)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The slew and load margins acted only at placement and on extracted wires, where these
nets passed. Repair now also runs behind the clock tree and on the global routes. A setup
repair had taken out the buffer behind ``rst_n``; port buffers are now kept.

==========================  ==============  ==========
Sign-off figure             Before the fix  Run 6
==========================  ==============  ==========
Setup slack (ns)            +0.794          +0.806
Hold slack (ns)             +0.063          +0.065
Slew and load violations    3               0
Ports without a buffer      1               0
Static drop                 0.30%           0.33%
Power (mW)                  39.6            39.7
==========================  ==============  ==========

Not checked
-----------

Nothing that sign-off runs was left out. Its figures are the layout of this RTL only; a
later RTL needs the flow and sign-off run again.
