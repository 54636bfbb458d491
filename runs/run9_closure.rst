Run 9: defined reads, the die at 1.6:1 and the ECO stage
========================================================

Run 9 is the first layout after three changes, and the whole sign-off ran on it:

- The RTL of commit 1b75d89 gives every read a defined value. The rounding unit's
  sticky table read ``below[distance]`` past its end (74 and 63 entries against an 8-bit
  distance), the solver's one-hot selects were ``unique case`` statements, and the bank
  context read its six-entry window table with a 3-bit index. Synthesis's reference
  reported the first two as open reads and the last as an open value, so the
  equivalence check had to treat x as don't-care for the whole design. The table now runs
  to a power of two, the selects are plain cases and the window read loops over the six
  slots. No function changes, and the 12 testbench runs passed before the flow ran.
- The equivalence script stops on any open value that ``tools/README.rst`` does not list
  and proves with x free. The only listed one is the reference's own default of full
  cases. A copy of the RTL with the old window read stops it (``make equiv-open-bad``)::

      equiv: open value not on the list of tools/README.rst: x Index in kampala_fwc

- The die grew from 21 to 33 sites of margin at the west and east, to 2062.56 by
  1288.98 um (1.6001:1), around the frozen core. The floorplan check now fails a die off
  1.6:1 by more than 0.3%, and on its bad case with run 8's die::

      FAIL outline: 1 problems, first: {die 2051.04 x 1288.98 um is 1.591:1}

- The repair on extracted wires moved out of the routing stage into ``flow/eco.tcl``,
  which restarts from ``4_route.odb``, reports the violations by class before and after,
  and saves ``4_eco.odb`` before fill.

The equivalence check of the placed netlist passed in 26 s with x free. The ECO stage
found nothing to repair::

    class                before      after
    setup                     0          0
    setup_wns_ns          0.552      0.552
    hold                      0          0
    hold_wns_ns           0.048      0.054
    max_slew                  0          0
    max_capacitance           0          0
    max_fanout                0          0
    drc                       0          0

Sign-off
--------

The whole sign-off of run 9 passed every check but the record, whose figures had moved
with the new layout and whose new ``die_aspect`` had no entry yet::

    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       18 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
            fail setup_slack_ns: 0.71557, recorded as 0.52856 (within 0.143)
    SIGNOFF FAIL kampala_fwc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

It took 31 minutes on eight cores. Setup at slow was +0.716 ns, hold at fast +0.054 ns,
the static drop 0.32% on the worse rail, and DRC and LVS were clean.

Clock roots
-----------

Sign-off put the mean ``cfg_clk`` latency 103 ps after ``clk`` at the slow corner
(1.723 against 1.620 ns), over the 100 ps that the clocking plan allows. At the tree the
balancing step had picked ``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd2_1``, which
left ``cfg_clk`` 22 ps late on the placement estimate. The estimate puts more delay on
the long ``clk`` wires than extraction does (run 7 found the same), so a step that lands
late at the tree lands further late on the routed block. Run 7's layout, whose step had
landed 18 ps early, was 42 ps apart at sign-off.

The step now prefers, among the candidate cells, one that leaves ``cfg_clk`` no later
than ``clk``, and of those the closest. On the same placed database it picked
``sg13g2_dlygate4sd1_1`` for the second cell::

    clock balance: cfg_clk_delay22042 sg13g2_dlygate4sd1_1, cfg_clk 1.650 ns
    clock balance: after clk 1.708 ns, cfg_clk 1.650 ns, 2 cells

A sign-off run of the timing checks alone (``--only slack,electrical,clocks``) on that
layout gave the means 21 ps apart:

===================================  ===========  ===========
Slow corner, sign-off extraction     Run 9        Rebalanced
===================================  ===========  ===========
``clk`` mean latency (ns)            1.620        1.623
``cfg_clk`` mean latency (ns)        1.723        1.643
Setup slack, func (ns)               +0.716       +0.440
Hold slack, fast (ns)                +0.054       +0.067
===================================  ===========  ===========

The setup slack moved with the placement that the new cell gave, and its worst path is
in the fit engine, far from the crossings. The rebalanced layout is the layout of run 10.

Not checked
-----------

- The ECO stage compares the router's markers before and after with the same DRC
  command, not with the sign-off decks.
- The rebalanced layout was not taken through the whole sign-off in this run. Run 10 did
  that from a clean clone.
