Run 5: fixed outline and first sign-off of the layout
=====================================================

The RTL of commit f587abf went through the whole flow to GDS in about five minutes on
eight threads, and sign-off ran its timing, layout and logic groups on the result.

Cause and fix
-------------

Run 4 failed sign-off on four points, each mended here:

- Two pins over the slew limit and two over the load limit at the slow corner. Sign-off
  extracts 12% more capacitance there than the layout's estimate, so repair now keeps
  20% margins on slew and load, also on extracted wires after routing.
- The testbench reported ``scan_out is 1a in functional mode`` on the final netlist,
  which stopped the power and drop checks. The last flop of each chain now drives its
  scan output through an AND gate with ``scan_en``.
- A shift-mode crossing entry for the resets matched nothing, as shift holds both
  resets inactive. It was removed.
- 22 unread AXI4-Lite input bits (address bits 1:0, data bits 31:16, strobes 3:2) are
  now listed with their reason.

The outline was fixed at 335 rows of 4,231 sites, because an outline that followed the
netlist moved the TopMetal1 straps and left the drop check's feed points off them.

The equivalence check on the placed netlist stopped without an answer (exit 2) once the
fit engine's RTL held open reads and parallel cases. With the synthesis stages as hints
and x as don't-care, as the reference's findings ask, it proves the netlist in under a
minute.

Results
-------

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           ... ir_drop_pct=0.298
    FAIL  rtl          16 of 6945 registers' next states differ from the RTL: u_packer.shot_fit_cycles[0] ...

==========================  ===========  ==========
Sign-off figure             Run 4        Run 5
==========================  ===========  ==========
Setup slack (ns)            met          +0.648
Hold slack (ns)             met          +0.059
Slew and load violations    4            0
Power (mW)                  not run      39.9
Static drop                 not run      0.30%
Router violations           0            0
==========================  ===========  ==========

Not checked
-----------

The rtl check failed only because ``rtl/fwc_packer.sv`` changed after this synthesis
(commit ebf6324); it must be run again on a layout of the new RTL. The function group
(bench, gate simulation, coverage, mutants) and the DRC and LVS decks were not run on
this layout.
