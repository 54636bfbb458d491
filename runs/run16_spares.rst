Run 16: release 1.2 base, spare cells and reset trunks
======================================================

Release 1.2 keeps the RTL and the outline of release 1.1 and adds spare cells to the base
layout, so that a late change can go in on the metal layers alone. The same layout takes
the two findings of the review of 1.1: the crosstalk estimate on the ``clk`` reset trunk,
and the early SRAM clock pins. Run 16 is ``make final`` and ``signoff run`` of the flow as
it stands from commit 9339fcd, on eight cores. It ended in ``SIGNOFF PASS`` with 30 checks
passed, the record within its band (21 of 21) and DRC with the kit's extra rules clean::

    PASS  slack        36 of 36 items passed, 190 s
    PASS  drc          3 of 3 items passed
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kampala_fwc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed (7 of 7) and all their planted faults were found (6 of 6).

Spare cells
-----------

``flow/spares.tcl`` places 28 clusters of 27 cells on a 320 um grid over the free rows,
right after the first global placement: 756 cells, 56 of them scan flops, and 10,465 um2.
Every cluster found a place within half a pitch of its grid point, and the farthest free
point lies 303 um from a cluster centre, against the reach of 340 um. The mix, pitch and
reach are derived in ``doc/floorplan.rst``. The 1,232 tied inputs take 165 more ties than
1.1 (1,156 in all). The spare flops are on ``clk``, its reset and the chains, so the
chains grew from 977 to 985 flops (980 in chain 6). In sign-off's power on the workload
the spare cells take 0.346 mW, nearly all of it the clock pins of the 56 free-running
flops, and leak 0.146 uW at the typical corner, 1.2% of the block's 12.40 uW.

Reset trunks
------------

In release 1.1 the layout's crosstalk estimate flagged the ``clk`` reset trunk at
placement and global routing. With the spare flops as loads the tree was rebuilt, and the
first layout with spares (commit d7d718b) flagged four trunk nets at placement
(``reset1_tree_148`` 0.68 of the supply, ``reset1_tree_150`` 0.67, the root
``reset1_tree_153`` 0.64 and ``reset0_tree_4`` 0.62), one at global routing and one in the
ECO stage (``reset1_tree_148``, 0.68 and 0.63).

``reset1_tree_148`` is driven by an ``sg13g2_buf_16`` and loads eight ``sg13g2_buf_8``
within a box of 560 x 570 um. Extracted with couplings kept, it had 3,446 um of wire
(2,329 um on Metal5 and 1,058 um on Metal4) and 337 fF, of which 137 fF coupled to named
nets and 79 fF to unnamed ones. Placement had moved its driver 610 um from the cluster
centre towards the root, and the router took it round the east end of the upper SRAM row
and back. Its largest aggressor was ``net2854``, driven by an ``sg13g2_inv_2`` over
2,093 um, with 35.9 fF over a parallel run of 679 um on Metal5 at 0.84 um pitch, where the
double spacing held. The next were ``_01068_`` (9.3 fF, 68 um at 1.68 um) and
``read_copy[37]`` (4.4 fF, 80 um at 0.84 um).

A single trunk wire at placement showed what the estimate follows: from one buffer to one
load it passed at 400 to 600 um and read 0.62 at 700 um, 0.66 at 800 um and 0.74 at
1,200 um. A buffer of half the size also passed at 600 um, and taking the double spacing
off ``reset1_tree_148`` left its figure unchanged. The estimate follows the distance
from a driver to each load, not the net's wire. Two changes in ``flow/buffer_trees.tcl``
followed:

- The trunk drivers above the leaves stay FIRM at their cluster centres through the
  timing-driven placement and are released for legalization. Alone, this cleared
  ``reset1_tree_148`` and left the root flagged at every stage (0.71 at placement).
- A trunk load further than 400 um from its driver sits behind a chain of copies of the
  driver on the straight line to it, 25 repeaters over both trees. Fanout stays at eight
  or below and the leaves are unchanged. 400 um rather than 600 um leaves room for routes
  around the SRAM rows, which run longer than the placement's estimate.

With both, no reset or clock net is flagged at placement, clock tree, global routing or
the ECO stage. The worst recovery slack on the layout's estimate went from +4.96 to
+4.61 ns. ``reset1_tree_148`` still couples 199 of its 280 fF, and its largest aggressor
(``net2296``, 30.1 fF) runs 222 um beside it on the adjacent track of Metal5, so the
router did not keep the double spacing there. No noise-margin figure was worked out.

SRAM clock pins
---------------

The six SRAM clock pins arrive well ahead of the flip-flops. The clock-tree step gives the
SRAMs no target, and their Liberty gives ``A_CLK`` no insertion delay, so the tree builder
took each as a register clock pin and hung it on a leaf of its own under the same root,
three cells from the port for wave0 and wave2 and five for the other four, against six to
nine for the flip-flops. We measured with ``scripts/sram_clock_paths.tcl`` on run 16's
final DEF and sign-off's extraction, one corner a session (its block worst slack differs
from sign-off's by up to 0.2 ns, so only its SRAM paths are quoted):

================================  ===============  ===============
``clk`` arrival (ns)              Slow             Fast
================================  ===============  ===============
wave0, wave2                      0.739, 0.740     0.334, 0.334
wave1, wave3, fifo0, fifo1        1.039 to 1.057   0.423 to 0.451
Flip-flops (6,890)                1.453 to 1.646,  0.585 to 0.713,
                                  mean 1.563       mean 0.654
================================  ===============  ===============

==========================================  ==========================  ===================
Worst SRAM path                             Slack as built (ns)         At the flip-flop
                                                                        mean (ns)
==========================================  ==========================  ===================
Setup into an SRAM, slow                    +0.937, wave0 ``A_ADDR``    +1.762
Read data setup, slow                       +1.108, wave1 ``A_DOUT``    +0.584
Hold into an SRAM, slow                     +0.154, wave2 ``A_DIN``     -0.669
Hold into an SRAM, fast                     +0.044, wave0 ``A_DIN``     -0.276
Read data hold, fast                        +1.444, wave0 ``A_DOUT``    +1.764
==========================================  ==========================  ===================

The last column moves each SRAM clock to the flip-flop mean and shifts the path's slack by
the difference, which a what-if session on commit d7d718b (each SRAM leaf buffer slowed
until the pin arrived at the mean, no repair) confirmed within about 0.05 ns. The early
clock is useful skew: it pays for the SRAMs' hold time of 0.98 ns on ``A_DIN`` at slow
(0.40 ns at fast) and gives the 5.6 ns read path half a nanosecond, while the inputs keep
+0.937 ns of setup. Balanced, write data would miss hold by up to 0.67 ns. A trial on
commit d7d718b with the whole tree held to 0.15 ns of skew repaired hold with 226 more
cells (3,721 um2), and its worst SRAM setup fell to +0.642 ns and the block's setup from
+0.642 to +0.566 ns on the layout's estimate. We keep the tree, and ``doc/integration.rst``
gives the reason.

Figures
-------

========================================  ==========  ==========
Sign-off figure                           Run 15      Run 16
                                          (1.1)       (1.2 base)
========================================  ==========  ==========
Setup slack, func, slow, typ, fast (ns)   +0.657,     +0.716,
                                          +2.339,     +2.207,
                                          +2.710      +2.627
Setup slack, shift, slow (ns)             +28.99      +29.22
Hold slack, slow, typ, fast (ns)          +0.209,     +0.177,
                                          +0.112,     +0.110,
                                          +0.043      +0.058
Power on the workload, typical (mW)       35.0        34.9
Static drop, VDD (mV)                     2.09        1.80
Standard cells placed (fill left out)     52,015      53,304
Standard-cell area, final (um2)           885,939     900,851
Utilization of the core, final            52.7%       53.3%
``clk`` flip-flop skew, slow (ns)         0.131       0.192
``cfg_clk`` pin window, late, early (ns)  0.125,      0.150,
                                          0.104       0.092
DRC markers, LVS                          0, clean    0, clean
========================================  ==========  ==========

The ``clk`` flip-flops now spread over 0.192 ns at slow (1.454 to 1.646 ns, ``make
clock-arrivals``). The earliest are the context's mean copies on ``sg13g2_buf_2`` leaves
six cells from the port, and the latest the spare flops of cluster 7, which the tree
builder hung one to a leaf. Setup and hold improved or held at every corner, so the tree
was left as built, but the early side of the ``cfg_clk`` pin window narrowed from 0.104 to
0.092 ns, which the chip must meet.

Cell classes, final netlist (``make cell-classes``), in um2:

==============================  ==========  ==========  ==========
Class                           1.1         1.2 base    change
==============================  ==========  ==========  ==========
flops                           459,555     459,466     -89
logic                           325,944     326,088     +144
clock gates                     2,529       2,529       0
tie cells                       7,192       8,390       +1,198
delay cells                     3,738       3,139       -599
clock-tree buffers              27,760      26,693      -1,067
reset-tree buffers              2,128       3,870       +1,742
scan-enable tree buffers        9,054       9,244       +190
repair buffers and inverters    48,033      50,966      +2,933
antenna cells                   5           0           -5
spare cells                     0           10,465      +10,465
total                           885,939     900,851     +14,912
==============================  ==========  ==========  ==========

Not checked: the crosstalk estimate is the layout tool's, and sign-off has no crosstalk
check. The balanced-tree trial and the what-if were made on commit d7d718b, before the
trunk repeaters, and were not repeated on run 16.
