Parameter copies of the fit engine
==================================

The fit engine loads ``mu``, ``w`` and ``A`` into ``PARAM_COPIES`` registers for each
consuming stage (``s03_mu_copy``, ``s04_w_copy``, ``s09_amp_copy`` in
``rtl/fwc_fit_pipe.sv``). We placed the design once with one copy and compared it with
the reference placement, which has the design's two copies, to see what the copies buy.

How it was run
--------------

``make clone-report`` (in ``flow/views.mk``) copies the RTL to ``build/clone/rtl`` with
the default of ``PARAM_COPIES`` in ``kampala_fwc`` set to 1, synthesizes it with the
project's synthesis script and runs the flow's floorplan and placement scripts on it into
``build/clone/pnr``. ``flow/report_clones.tcl`` then reads each placed database in a
session of its own, the one-copy run and ``build/flow/pnr/2_place.odb``, and reports for
each copy group:

- the worst setup slack of the paths that start at its registers,
- the loads on its register outputs, and the cell inputs that these reach through the
  buffers and inverters of repair ("logic loads"),
- the worst setup slack of every fit engine stage, with the procedure of
  ``flow/report_stages.tcl``.

Slack is at the slow corner with placement wire estimates and the layout constraints,
before the clock tree. Synthesis drives some loads from ``Q_N``, so both outputs count.
The reference placement was made before the last edits of ``flow/queries.tcl``,
``flow/scan_stitch.tcl`` and the layout hooks, which changed only comments.

With two copies, ``mu`` is split rather than copied: copy 0 keeps the low byte and copy 1
the high byte, and synthesis removes the unused halves. ``w`` and ``A`` are copied whole,
so the two-copy design has 32 more flops.

=======================  ===========  ============
Design                   One copy     Two copies
=======================  ===========  ============
Cells after synthesis    45,482       45,209
Flops                    6,910        6,942
Cells after placement    56,653       56,321
Setup WNS (ns)           +0.280       +0.261
Hold WNS (ns)            -0.635       -0.664
=======================  ===========  ============

Hold is repaired after the clock tree, so the negative figures are expected here.

Results
-------

Worst slack of the paths from each copy group and the most logic loads of one register in
it. With two copies the slack column gives copy 0, then copy 1.

=================  ======  ==========  ================  ==========  ==========
Group              Flops   Slack (ns)  Slack (ns)        Loads       Loads
                   one     one copy    two copies        one copy    two copies
=================  ======  ==========  ================  ==========  ==========
``s03_mu_copy``    16      2.430       2.536, 4.019      5           6, 5
``s04_w_copy``     16      1.072       1.088, 1.339      29          14, 16
``s09_amp_copy``   16      1.025       1.244, 0.999      28          17, 14
=================  ======  ==========  ================  ==========  ==========

Worst slack per fit engine stage, in ns:

=====  ========  =========  ==========
Stage  Endpts.   One copy   Two copies
=====  ========  =========  ==========
s02    107       4.016      4.653
s03    72        0.993      0.730
s04    88, 104   0.988      0.828
s05    36        0.831      0.819
s06    68        0.924      0.261
s07    46        3.007      2.847
s08    52        2.031      1.973
s09    116, 132  0.920      0.845
s10    68        0.542      1.119
s11    102       1.078      0.804
s12    66        1.242      0.884
s13    100       1.011      0.814
s14    66        0.821      0.528
s15    430       0.534      0.498
s16    322       0.983      0.798
s17    380       0.949      0.682
=====  ========  =========  ==========

The copies halve the fanout of each ``w`` and ``A`` bit (29 to 16 logic loads at most)
as intended, but they do not improve slack at placement. No path from a copy register
is near critical with one copy. The worst, from ``s09_amp_copy`` to ``s09_m_low``, has
1.0 ns to spare. There the operand passes two repair buffers and reaches the multiplier
after 0.91 ns, against 0.46 ns from a copy register, but most of the path is the
multiplier's carry chain, and with two copies the other half product's path is as slow
(0.999 ns). The changes in slack of the copy groups (-0.03 to +0.22 ns) are smaller than the
changes in stages that no copy feeds (s06 moves by 0.66 ns and s10 by 0.58 ns the other
way), so they are within the variation between two syntheses and placements of almost
the same netlist. The two-copy design's worst fit engine stage (s06, +0.261 ns) is not
fed by a copy.

Cloning therefore gains nothing measurable at placement. It costs 32 flops, and the
three spare pipeline stages remain unused.

Report excerpt
--------------

From ``build/clone/one/clones.rpt`` and ``build/clone/two/clones.rpt``::

    one copy
    group          copy flops   worst_ns   out_max out_total  logic_max logic_total
    s03_mu_copy       0    16      2.430         5        59          5         59
    s04_w_copy        0    16      1.072        12       127         29        438
    s09_amp_copy      0    16      1.025        13       139         28        409
    two copies
    group          copy flops   worst_ns   out_max out_total  logic_max logic_total
    s03_mu_copy       0     8      2.536         6        29          6         29
    s03_mu_copy       1     8      4.019         5        33          5         33
    s04_w_copy        0    16      1.088        14       188         14        209
    s04_w_copy        1    16      1.339        15       177         16        241
    s09_amp_copy      0    16      1.244        14       197         17        213
    s09_amp_copy      1    16      0.999        14       169         14        213

The worst path from ``s09_amp_copy`` with one copy, from ``clones.paths.rpt``::

    Startpoint: gen_lane[0].u_fit_lane.u_pipe.s09_amp_copy[0][1]$_DFF_P_
    Endpoint: gen_lane[0].u_fit_lane.u_pipe.s09_m_low[23]$_DFF_P_
                                         1.025   slack (MET)

Not checked
-----------

The one-copy design was only placed. Its clock tree, routing and extracted timing were
not run, so the comparison at sign-off conditions is open. Each design was synthesized
and placed once, so the variation between runs is judged only from the stages that no
copy feeds. The design has one fit lane (``FIT_LANES = 1``), and only that lane was
compared.
