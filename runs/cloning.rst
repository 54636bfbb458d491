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
The two-copy placement is the flow's own placement of run 9.

With two copies, ``mu`` is split rather than copied: copy 0 keeps the low byte and copy 1
the high byte, and synthesis removes the unused halves. ``w`` and ``A`` are copied whole,
so the two-copy design has 32 more flops.

=======================  ===========  ============
Design                   One copy     Two copies
=======================  ===========  ============
Cells after synthesis    45,121       45,070
Flops                    6,910        6,942
Cells after placement    56,155       56,313
Setup WNS (ns)           +0.162       +0.379
Hold WNS (ns)            -0.645       -0.659
=======================  ===========  ============

Hold is repaired after the clock tree, so the negative figures are expected here. The
figures are from the RTL of commit 1b75d89, which is the released RTL, on the outline of
run 9.

Results
-------

Worst slack of the paths from each copy group and the most logic loads of one register in
it. With two copies the slack column gives copy 0, then copy 1.

=================  ======  ==========  ================  ==========  ==========
Group              Flops   Slack (ns)  Slack (ns)        Loads       Loads
                   one     one copy    two copies        one copy    two copies
=================  ======  ==========  ================  ==========  ==========
``s03_mu_copy``    16      2.387       2.374, 3.936      5           5, 5
``s04_w_copy``     16      0.725       1.049, 1.185      28          14, 16
``s09_amp_copy``   16      0.810       1.278, 1.317      26          16, 14
=================  ======  ==========  ================  ==========  ==========

Worst slack per fit engine stage, in ns:

=====  ========  =========  ==========
Stage  Endpts.   One copy   Two copies
=====  ========  =========  ==========
s02    107       4.434      4.336
s03    72        0.773      0.866
s04    88, 104   0.679      0.871
s05    36        0.908      1.010
s06    68        0.718      0.862
s07    46        2.996      2.860
s08    52        1.392      1.682
s09    116, 132  0.522      0.983
s10    68        0.962      1.017
s11    102       0.671      0.451
s12    66        1.020      1.111
s13    100       0.745      0.950
s14    66        0.795      0.980
s15    430       0.463      0.379
s16    322       0.799      0.919
s17    380       0.885      0.997
=====  ========  =========  ==========

The copies halve the fanout of each ``w`` and ``A`` bit (28 to 16 logic loads at most).
On this RTL they also gain slack: the ``s04_w_copy`` and ``s09_amp_copy`` paths gain 0.32
and 0.47 ns, and the stages that they feed, s04 and s09, gain 0.19 and 0.46 ns. The
worst path from ``s09_amp_copy`` with one copy ends in ``s09_m_low`` at +0.810 ns, where
the operand passes repair buffers to reach 26 multiplier inputs. The stages that no copy
feeds move by up to 0.29 ns either way (s08 +0.29, s11 -0.22), so gains of this size
lie at the edge of the variation between two syntheses and placements. The earlier
comparison, on the RTL of ebf6324 and the narrower die, found no gain. Neither copy
count limits the block: its worst placed path is in s15 (two copies) or s09 (one copy),
and the routed block meets timing with two copies by +0.55 ns.

We keep ``PARAM_COPIES = 2``. It costs 32 flops.

Valid registers
---------------

The pipe has no flush register: a job drains by its valid bits. Each stage's valid bit
feeds the next stage's valid register and the enable of that stage's clock gate, so it
drives three loads or fewer, and the worst path from one has more than 3.4 ns to spare
(``build/clone/*/valid.rpt``, two copies)::

    register           worst_ns       out      loads
    s03_valid             6.180         3          3
    s04_valid             5.436         3          3
    s15_valid             5.699         3          3
    s16_valid             3.428         2          2

Report excerpt
--------------

From ``build/clone/one/clones.rpt`` and ``build/clone/two/clones.rpt``::

    one copy
    group          copy flops   worst_ns   out_max out_total  logic_max logic_total
    s03_mu_copy       0    16      2.387         5        56          5         56
    s04_w_copy        0    16      0.725        14       155         28        434
    s09_amp_copy      0    16      0.810        12       112         26        404
    two copies
    group          copy flops   worst_ns   out_max out_total  logic_max logic_total
    s03_mu_copy       0     8      2.374         5        26          5         26
    s03_mu_copy       1     8      3.936         5        32          5         32
    s04_w_copy        0    16      1.049        13       187         14        209
    s04_w_copy        1    16      1.185        16       176         16        242
    s09_amp_copy      0    16      1.278        14       190         16        213
    s09_amp_copy      1    16      1.317        14       193         14        210

The worst path from ``s09_amp_copy`` with one copy, from ``clones.paths.rpt``::

    Startpoint: gen_lane[0].u_fit_lane.u_pipe.s09_amp_copy[0][0]$_DFF_P_
    Endpoint: gen_lane[0].u_fit_lane.u_pipe.s09_m_low[23]$_DFF_P_
                                         0.810   slack (MET)

Release 3.0
-----------

``make clone-report`` was run again in run 43's build, on release 3.0's placement (the RTL
with ECO 2 and the reset trees of run 42), with the same procedure.

=======================  ===========  ============
Design                   One copy     Two copies
=======================  ===========  ============
Cells after synthesis    44,280       44,182
Flops                    6,912        6,944
Cells after placement    50,089       49,978
Setup WNS (ns)           -0.505       -0.394
Hold WNS (ns)            -0.679       -0.660
=======================  ===========  ============

Release 3.0 is placed before the clock tree with less slack than run 9, and the copies
still buy it: 0.11 ns of WNS, and on the two stages that miss at placement, s15 and s17,
0.12 and 0.42 ns. Both misses are closed by the clock tree and the later repairs, as in
release 2.1 (run 43, +0.177 ns after the tree).

::

    one copy
    group          copy flops   worst_ns   out_max out_total  logic_max logic_total
    s03_mu_copy       0    16      1.945         6        59          6         59
    s04_w_copy        0    16      0.462        13       130         28        434
    s09_amp_copy      0    16      0.576        12       158         28        411
    two copies
    group          copy flops   worst_ns   out_max out_total  logic_max logic_total
    s03_mu_copy       0     8      1.603         5        26          5         26
    s03_mu_copy       1     8      3.338         5        31          5         31
    s04_w_copy        0    16      0.791        13       189         14        208
    s04_w_copy        1    16      0.891        15       205         15        239
    s09_amp_copy      0    16      0.764        14       196         14        210
    s09_amp_copy      1    16      1.050        13       172         14        208

    stage   endpoints   worst_ns (one copy)     stage   endpoints   worst_ns (two copies)
    s02           107      3.078                s02           107      3.634
    s03            72      0.455                s03            72      0.467
    s04            88      0.420                s04           104      0.389
    s05            36      0.598                s05            36      0.320
    s06            68      0.307                s06            68      0.283
    s07            46      2.193                s07            46      2.038
    s08            52      0.990                s08            52      0.684
    s09           116      0.439                s09           132      0.447
    s10            68      0.628                s10            68      0.390
    s11           102      0.350                s11           102      0.309
    s12            66      0.560                s12            66      0.500
    s13           100      0.354                s13           100      0.408
    s14            66      0.384                s14            66      0.342
    s15           430     -0.264                s15           430     -0.142
    s16           322      0.339                s16           322      0.416
    s17           380     -0.080                s17           380      0.342

Per copy group, the worst path from ``s04_w_copy`` gains 0.33 to 0.43 ns with two copies
and from ``s09_amp_copy`` 0.19 to 0.47 ns, while the split ``mu`` copy loses 0.34 ns on
its low byte and still has 1.6 ns. Stages that no copy feeds (s02, s05, s08, s10) move by
up to 0.56 ns between the two placements, which bounds what one placement of each can
tell.

Not checked
-----------

The one-copy design was only placed. Its clock tree, routing and extracted timing were
not run, so the comparison at sign-off conditions is open. Each design was synthesized
and placed once, so the variation between runs is judged only from the stages that no
copy feeds. The design has one fit lane (``FIT_LANES = 1``), and only that lane was
compared.
