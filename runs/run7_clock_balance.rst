Run 7: clock-root balancing
===========================

The RTL of commit ebf6324 went through the flow again with two changes. A new step behind
the clock tree delays the ``cfg_clk`` root until the mean latencies of both clocks agree
within 100 ps, as design review item R8 asks, and each scan output is now driven directly
by the last flop of its chain.

Cause and fix
-------------

The tree builder builds each root alone. The ``clk`` tree spans the die and the
``cfg_clk`` tree covers the register file only, so after the tree ``cfg_clk`` reached its
registers 0.87 ns before ``clk`` at the slow corner. Paths between the two domains carry
that difference in full, and on the ``cfg_clk`` to ``clk`` paths it works against hold.

The step in ``flow/cts.tcl`` measures the mean latency of the rising-edge registers of
each clock at the slow corner, with clocks propagated and the placement estimate of the
wires that the stage uses. It then inserts delay cells between the ``cfg_clk`` port and
the root buffer, one at a time, until the two means agree within 100 ps. For each new
cell it tries ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_2`` and keeps the one that leaves the
smallest imbalance. The step stops the run if eight cells are not enough or if the
imbalance left exceeds 100 ps. The log of the final layout shows::

    clock balance: before clk 1.664 ns, cfg_clk 0.787 ns
    clock balance: cfg_clk_delay21544 sg13g2_dlygate4sd3_1, cfg_clk 1.458 ns
    clock balance: cfg_clk_delay21545 sg13g2_dlygate4sd1_1, cfg_clk 1.646 ns
    clock balance: after clk 1.664 ns, cfg_clk 1.646 ns, 2 cells

Run twice on the same placed database, the stage wrote the same DEF, byte for byte. A
copy of the script that allowed only the longest delay cell stopped as it should::

    clock balance: the roots end -0.360 ns apart

A first version kept the longest cell that did not overshoot by more than 100 ps
(``sg13g2_dlygate4sd3_1`` and then ``sg13g2_dlygate4sd2_1``, 67 ps after ``clk`` at the
tree). The placement estimate puts more delay on the long ``clk`` wires than extraction
does, so on the layout's extraction of the routed wires ``cfg_clk`` then arrived 204 ps
after ``clk``. With the closest cell it arrives 124 ps after.

Every stage behind the tree now writes both latencies and the worst crossing slack per
corner into ``NAME.crossings.rpt``. Setup is at the slow corner and hold is listed at
both.

=====================================  ===========  ===========  ===========
Clock tree stage (wire estimate)       No balance   Longest fit  Closest
=====================================  ===========  ===========  ===========
``clk`` latency, slow (ns)             1.664        1.664        1.666
``cfg_clk`` latency, slow (ns)         0.790        1.740        1.662
``clk`` latency, fast (ns)             0.764        0.764        0.781
``cfg_clk`` latency, fast (ns)         0.356        0.760        0.720
``clk`` to ``cfg_clk`` setup, slow     +3.756       +4.437       +4.332
``clk`` to ``cfg_clk`` hold, slow      +1.344       +0.337       +0.426
``clk`` to ``cfg_clk`` hold, fast      +0.537       +0.108       +0.178
``cfg_clk`` to ``clk`` setup, slow     +3.219       +2.834       +2.656
``cfg_clk`` to ``clk`` hold, slow      +0.419       +0.337       +0.343
``cfg_clk`` to ``clk`` hold, fast      +0.116       +0.086       +0.053
Cells after repair                     59,328       59,204       59,109
=====================================  ===========  ===========  ===========

The "No balance" column is the same placed database with the step turned off. The
"Closest" column also has the new chain ends (below), so its placement differs slightly.
The crossing slacks are after setup and hold repair with the 0.05 ns margins.

On extracted wires, after routing:

=====================================  ===========  ===========
Final stage (extracted)                Longest fit  Closest
=====================================  ===========  ===========
``clk`` latency, slow (ns)             1.521        1.509
``cfg_clk`` latency, slow (ns)         1.725        1.633
``clk`` latency, fast (ns)             0.652        0.654
``cfg_clk`` latency, fast (ns)         0.744        0.699
``clk`` to ``cfg_clk`` setup, slow     +4.615       +4.688
``clk`` to ``cfg_clk`` setup, fast     +6.006       +6.034
``clk`` to ``cfg_clk`` hold, slow      +0.526       +0.388
``clk`` to ``cfg_clk`` hold, fast      +0.166       +0.113
``cfg_clk`` to ``clk`` setup, slow     +3.272       +2.971
``cfg_clk`` to ``clk`` setup, fast     +5.414       +5.297
``cfg_clk`` to ``clk`` hold, slow      +0.473       +0.479
``cfg_clk`` to ``clk`` hold, fast      +0.175       +0.169
=====================================  ===========  ===========

Scan outputs
------------

The AND gate with ``scan_en`` on each scan output is gone, so no input reaches an output
through logic. The equivalence check now leaves ``scan_out`` out on both sides, because
the RTL ties it low and the layout does not. The through-bus check then found four chains
that ended on a through-bus flop, whose bus bit gained the scan output as a load::

    FAIL through_bus: 94 of 98 bits traced, 0 stage flops outside their windows

A chain now ends on its last flop that is neither a reset synchronizer's first stage nor
on the through bus, and the check passes with 98 of 98 bits.

A whole sign-off ran on the layout with the longest-fit cells. Every check passed but
``record``, because the worst setup slack had fallen from +0.806 ns to +0.326 ns (a path
inside ``u_front``, from ``u_context.analysis_bank`` to ``u_segmenter.region``, with an
``sg13g2_inv_1`` driving 286 fF). Its GDS was still being written when that run started,
so its deck results are not relied on. Run 8 is the sign-off of the final layout.

What is not checked
-------------------

- The balance is judged on the placement estimate, as the step is specified. On the
  layout's own extraction the two means end 124 ps apart at the slow corner and 45 ps
  apart at the fast one. Sign-off's extraction of the final layout puts them 42 ps
  apart at the slow corner (1.612 and 1.654 ns), 22 ps at the typical one and 14 ps at
  the fast one (run 8). No balance after routing was tried.
- The scan shift check looked for the AND gate on each scan output and failed on the
  first layout of this run (``FAIL scan_shift: scan_out[0] is not driven by an AND
  gate``). It now follows the port to the last flop and passes on run 8.
