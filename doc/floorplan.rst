Floorplan
=========

The block is one flat core of standard cells with six SRAMs, laid out as a 1.6:1
rectangle whose long axis runs west to east. Samples enter on the west edge, the
waveform buffer sits in the south-west, the fit engine fills the centre and the
south-east, and the output FIFO sits against the north edge at the east end. The
through bus runs along the south edge in a corridor of its own.

Outline
-------

The core was sized so that the standard cells, counted as they stand after the scan swap
and the ties, plus the SRAMs fill 53% of it, and the outline is fixed in
``flow/settings.tcl``. The floorplan step repeats the sum on every run and prints the
outline that would meet the target now, and the floorplan check fails when the placed
utilization leaves 53% by more than three points. The figures below are those of runs 12
and 15, which placed the same cells (``runs/run12_area_recovery.rst``), with area as the
LEF width times height.

========================================  ==================
Quantity                                  Value
========================================  ==================
Cells after synthesis (without buffers)   45,064 (44,191)
Flip-flops                                6,942
Standard-cell area after synthesis        723,732 um2
Growth to scan flops                      93,686 um2
Ties, one for each eight tied pins        6,692 um2
Standard cells at the floorplan           824,095 um2
SRAMs (four 256x48, two 256x64)           469,761 um2
Utilization at the floorplan              50.3%
Standard cells at the end of the flow     885,939 um2
Utilization at the end of the flow        52.7%
Core (335 rows, 4,231 sites)              2030.88 x 1266.30 um
Die                                       2062.56 x 1288.98 um
========================================  ==================

A scan flop is 16.33 um2 larger than the plain flop (``sg13g2_sdfrbp_1``, 3,325 flops),
or 10.89 um2 where Q_N drives nothing and the twin without Q_N serves
(``sg13g2_sdfrbpq_1``, 3,617 flops). The 7,377 tied pins are held by ties of up to eight
pins each (991 in run 15). Placement, the clock tree and repair add 61,844 um2 (7.5%), so
the block ends at 52.7%, below the 53% that the core was sized for. The core was sized
in run 5 with a tie for each tied pin and every flop at 16.33 um2 more, 893,129 um2 of
cells at the floorplan, and release 1.0 ended at 55.8%. The outline was kept for
release 1.1.

The rows are 3.78 um high and the sites 0.48 um wide, and 2030.88 / 1266.30 is 1.604.
The chip places the die, so the die is the 1.6:1 rectangle. It adds three rows
(11.34 um) above and below the core and 33 sites (15.84 um) at each side, which makes
it 2062.56 by 1288.98 um (1.6002:1, 2.659 mm2). The margins are room for the pins, keep
the die corner at the origin and the routing tracks in step with the rows. The pins,
the TopMetal1 straps and the feed points of the drop check are placed by query, so they
follow the margins. The floorplan check holds the die to 1.6:1 within 0.3%.

The first estimate was 31,000 cells and 0.6 mm2 of cells on a core of about
1,800 x 1,125 um. The RTL came in larger, mostly in the fit engine, and the core grew
with it.

SRAMs
-----

Every SRAM has its signal pins on one long edge in R0 orientation, so a mirrored (MX)
macro has them on its north edge. The macros are placed by master name and only in
R0 or MX. Rows are cut 20 um around each macro, which is the halo.

- The waveform buffer is a 2x2 array in the south-west, flush with the west edge of
  the core. The lower row is mirrored and stands 20 um above the corridor. The upper
  row is in R0. Both rows face a 160 um channel that holds the input stage, the write
  data, the read registers, the noise estimator and the segmenter. The channel is open
  to the west, where the ADC pins enter, and to the east towards the fit engine. In the
  lower row the two columns stand 40 um apart, so their halos meet and no rows are left
  between them. From release 2.0 the upper row leaves an 80 um passage between SRAM 2
  and SRAM 3, with its rows removed, for the nets from the channel to the north
  (``runs/run20_route_overflow.rst``). Removed, not blocked, rows draw no rail vias
  from the TopMetal1 strap that crosses the passage.
- The output FIFO is a facing pair flush with the north-east corner of the core. The
  upper macro is in R0 and the lower one mirrored, with a 120 um channel between them
  for the packer, the FIFO control and the output slice.

In run 5 the placer filled the waveform channel to 29% (57,478 um2 of cells in
1,233 x 160 um) and the FIFO channel to 32% (29,860 um2 in 784 x 120 um), against 54%
over the whole core, and both routed without violations. The channels could be
narrower, but their share of the core is small and the sparse rows leave room for the
macros' pin access and for hold buffers on the SRAM inputs.

Through-bus corridor
--------------------

The IR channel passes through three register stages with no logic between them. The
corridor along the south edge is 14 rows (52.92 um) high and is blocked to cells but
for three windows of 260 um: at the west end, at mid-width and at the east end. Each
window is an exclusive region for one register stage. A stage of 98 scan flops with
their ties needs about 6,300 um2, which is 46% of a window. The port buffers, hold
buffers and ties of the bus join the group of the flop that they serve, so that
legalization keeps them in the window. Without that, the input buffers landed above the
waveform buffer and the input paths missed setup by 1.08 ns. The tree builder places no
cell in a window, so before the tree each window gets one ``sg13g2_buf_8`` leaf for each
eight of its registers, in its group, and the tree is balanced on those leaves. Before
release 1.1 the window leaves were built beyond the waveform SRAMs and pulled into the
window afterwards, which made the west window the latest group on the die.

The bus routes along the corridor on Metal3 and Metal5, which carry no supply straps
there.

Pins
----

==========================================  ======  ===========================================
Ports                                       Edge    Place
==========================================  ======  ===========================================
``ir_in_data``                              west    within the corridor
``adc_data``, ``adc_valid``,                west    within the waveform channel
``adc_shot_start``
``ir_out_data``                             east    within the corridor
``clk``, ``cfg_clk``, ``rst_n``,            north   100 um at the middle of the edge
``cfg_rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``
``m_axis_*``                                north   from the middle group to 20 um west of
                                                    the FIFO pair
``s_axil_*``                                north   400 um from 40 um east of the core corner
==========================================  ======  ===========================================

Horizontal pins use Metal3 and Metal5, vertical pins Metal2 and Metal4. The chip was
floored on the abstract of release 1.2, so from release 2.0 every signal pin is placed,
fixed, at the place, layer and size that it has there. ``flow/release12_abstract.txt``
holds those shapes, extracted from release 1.2's LEF, and ``make views-lef-compare``
compares each new abstract with it. The regions above are the ones that the pin placer
was given up to release 1.2.

Power grid
----------

- Metal1 rails (0.44 um) follow the rows.
- TopMetal1 straps, 4.0 um wide, run north to south, one VDD and one VSS strap every
  100.8 um, so a strap of either net stands every 50.4 um. They join the rails by via
  stacks and are the block's supply pins.
- Metal5 straps, 1.6 um wide, run west to east over each SRAM with a VDD and VSS pair
  every 10.08 um. They cross the Metal4 supply pins in both the VDD band (the 39 um
  next to the signal pins) and the VDDARRAY band behind it, in either orientation, and
  join the TopMetal1 straps above.
- Nothing is drawn on TopMetal2.

We dropped the core-wide Metal5 straps of the first plan. They run parallel to the
Metal1 rails, so they never cross them and would only join the TopMetal1 straps, and
the grid generator could not close the rail connections beside the macros with them in
place. The SRAM grid keeps a halo of 2 um, narrower than the row cut, so that the rails
next to a macro keep their vias.

The sign-off drop check (3% per rail) is fed where the chip's TopMetal2 straps are
taken to cross the TopMetal1 straps, every 150 um along each strap (320 points). ``scripts/power_sources.py`` writes these into
``signoff/kampala_fwc.power.toml`` from the floorplan, and the floorplan check fails if
a point misses a strap or a strap has none. In run 15 sign-off read 35.0 mW on the
testbench workload and a static drop of 2.09 mV (0.17%) on VDD and 1.60 mV (0.13%) on VSS.

Scan
----

Every flop is swapped for ``sg13g2_sdfrbp_1`` after the floorplan and keeps its name, or
for ``sg13g2_sdfrbpq_1`` where its Q_N drives nothing. The chains use Q.
After the first global placement the flops are stitched by place into eight chains.
The clk flops are split into seven vertical strips of equal count, each ordered in
40 um serpentine bands from north to south, and the cfg_clk flops form chain 7, so no
chain changes clock. A chain ends neither on the first stage of a reset synchronizer nor
on a through-bus flop, whose bit would otherwise gain the scan output as a load. The last
flop of each chain drives its ``scan_out`` port directly, through the port buffer only,
in every mode. The chains hold 977 flops each (972 in chain 6) and 108 in chain 7.

Clock roots
-----------

The ``clk`` tree spans the die and the ``cfg_clk`` tree only the register file, so the
tree builder leaves ``cfg_clk`` about 0.8 ns earlier at the slow corner. Right after the
tree, ``flow/cts.tcl`` inserts delay cells between the ``cfg_clk`` port and its root
buffer until the mean register latencies of both clocks agree within 25 ps on the
placement estimate, half of the 50 ps that the specification asks on extraction from
release 2.0 (100 ps before). The candidates are three delay cells and three buffers.
Where the last cell leaves the two further apart than that, the last two cells are
chosen again together from all pairs of candidates. Extracted wires are lighter on the long ``clk`` tree than the
estimate, so of the candidate cells the step prefers one that leaves ``cfg_clk`` no later
than ``clk``. From release 1.1 the estimate follows the extraction rules. In run 15 two
cells (``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd1_1``) brought ``cfg_clk`` from
0.65 to 1.52 ns against 1.57 ns for ``clk`` on that estimate. On sign-off's extraction of
the routed layout ``cfg_clk`` arrives 77 ps before ``clk`` at the slow corner (1.572
against 1.650 ns), within the 100 ps. In release 1.0 (run 11) the two ended 21 ps apart,
and run 9, whose step had picked a cell that left ``cfg_clk`` 22 ps late on the plain
estimate, ended 103 ps apart. In run 20 a ``sg13g2_dlygate4sd3_1`` and a ``sg13g2_buf_4``
brought ``cfg_clk`` from 0.648 to 1.446 ns against 1.460 ns for ``clk`` on the estimate,
and on sign-off's extraction the two means lie 48 ps apart at slow (1.541 and 1.493 ns),
35 ps at typical and 22 ps at fast.

From release 2.1 the step balances ``cfg_clk`` 60 ps later than ``clk`` on the estimate,
because sign-off's extraction adds more to the long ``clk`` tree than to ``cfg_clk``. After
a balance within 4 ps on the estimate, release 2.0 ended 48 ps apart at slow on extraction
(run 22). With the 39 gated branches of release 2.1 a balance within 7 ps ended 83 ps
apart at slow and 57 ps at fast (run 25). The same layout's crossings also set a ``cfg_clk``
pin window of only 0.162 ns late and 0.059 ns early. Hold repair therefore pads the
``clk`` to ``cfg_clk`` crossings by 0.10 ns more than other paths (``constraints/layout.sdc``),
which the crossings' 3.8 ns of setup slack allows. On the trial of this flow (run 25's
netlist) the two means agreed within 1 ps at slow and 14 ps at fast, and the window grew
to 0.201 ns late and 0.081 ns early. Run 26 gave the same figures. Its mean ``clk``
latency at slow was 1.659 ns, above the 1.6 ns that the plan of the 160 MHz grade set.

The offset was measured again on release 3.0's layout (run 43). On the estimate the step
left ``cfg_clk`` 36 ps after ``clk`` (1.583 and 1.547 ns), 24 ps short of its target,
which the tolerance of 25 ps allows. On sign-off's extraction at slow ``clk`` came to
1.636 ns and ``cfg_clk`` to 1.613 ns, so extraction added 59 ps more to ``clk``, and the
60 ps offset stays. The means ended 23 ps apart at slow and 16 ps at fast. The mean ``clk``
latency of 1.636 ns is above the plan's 1.6 ns.

Synthesis gives each enable one clock gate, however many registers it has. On run 27's
layout, equal to run 26's (``make gate-branches``, slow, sign-off's extraction), the three fit-pipe stage
gates of 321 to 429 registers had four buffer levels below them, their registers 0.90 to
0.93 ns on average after the gate, where gates of 24 to 162 registers had three levels
(0.62 to 0.76 ns) and gates of up to 48 registers two. The tree builder clocked those
three gates earliest (0.715 to 0.750 ns) and balanced every other branch to them. From
run 30 the tree step first splits each gate of more than 200 registers into copies of at
most 160 (``flow/gate_clones.tcl``). The registers are divided by location, each part
across the longer side of its box, and each copy takes the gate's clock, enable and
test-enable nets, so the copies open and close together and every register keeps its
gate's function. The three stage gates became nine of 107 to 143 registers, each with
three levels, so 127 gate cells serve the 121 enables. The mean ``clk`` latency at slow
fell to 1.556 ns, the functional spread to 0.175 ns, and the ``cfg_clk`` mean lies 21 ps
after it at slow, 4 ps at typical and 5 ps at fast. The pin window grew to 0.205 ns late
and 0.094 ns early, and the cell area fell by 4,658 um2, mostly repair buffers (run 31,
which rebuilt run 30's layout; ``runs/run31_gate_copies.rst``). Copies smaller than 160
registers would gain no level, since gates down to 24 registers had three.

From release 2.0 the tree is built of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only. Leaves
of ``sg13g2_buf_2`` with one or two loads were the late end of the ``clk`` spread on
extraction, and without them the mean ``clk`` latency at slow fell from 1.753 to 1.541 ns
and the spread of the functional flops from 0.263 to 0.212 ns (run 20). The clock
buffers grew by 7,858 um2, and repair and delay cells fell by 6,314 um2, so the cells
grew by 1,448 um2 in all (``make cell-classes`` on both layouts). The ends of the spread are now two gated branches, the noise
estimator's accumulator (1.639 ns, seven cells from the port) and a context bank's mean
copy (1.427 ns, five cells). The accumulator's input paths are its tightest, at
+0.121 ns of setup on our own timing of the same extraction, so its late clock works as
useful skew, and the mean copies keep +0.279 ns of hold at slow and +0.084 ns at fast on
their outputs (``make skew-paths``). The tree builder balances gated branches against free
ones coarsely, and bounding the tree builder's skew to 0.1 ns
also pulled the SRAM clock pins to the flop mean, which cost setup and hold buffers and
took the utilization to 54.1%, so we left the spread at 0.212 ns.

Ties and buffer trees
---------------------

Every flop of the kit has a reset pin, so the 6,639 registers without a reset hold
RESET_B with a tie, and 738 more pins are tied low. ``flow/tie_cells.tcl`` takes the
tied pins off the two tie nets of synthesis before global placement, which would
otherwise pull 7,377 pins together, and ties them again after it. Each tie serves at most
eight pins (the fanout limit) within 90 um, and sits at their centre. A through-bus
window's pins get ties of their own in its group. On a trial placement the tie count is
1,266 at 60 um, 998 at 90 um and 956 at 120 um, against 923 at the limit of eight, so
beyond 90 um the wire grows for little gain. Eight loads and 360 um of wire come to about
100 fF, against the tie output's 0.3 pF.

The two resets and ``scan_en`` reach 675, 25 and 7,105 pins in release 3.0 (632, 20 and 7,024 in release 1.2). ``flow/buffer_trees.tcl``
gives each a tree from its source, the synchronizer's test-mode bypass mux or the port:
clusters of eight loads within the leaf diameter, each with a buffer at its centre, then
clusters of eight buffers with the diameter tripled at each level, and a root buffer at
the source. The reset leaves take ``sg13g2_buf_4`` within 150 um (about 120 fF, 0.2 ns
at the slow corner), the levels above ``sg13g2_buf_8`` and ``sg13g2_buf_16``, and every
reset-tree net has double spacing. From release 3.0 every load of both reset trees,
leaves included, lies within 400 um of its driver along the route around the SRAM rows,
and a load further away sits behind a chain of copies of its driver spread along that
route. A row of SRAMs counts as one obstacle there, so the trees leave the passages to
the channels' nets, and no cluster spans a row. Every reset-tree driver stays FIRM at its
cluster centre through the timed placement. Release 1.2 held only the trunk drivers and
measured the reach straight, and release 2.1's layout had a leaf driver drawn 300 um off
its loads and a 304 um trunk net routed 1,013 um round the upper waveform row (Layout
runs, run 42). The layout's crosstalk estimate flagged a lone trunk wire from about 700 um
between driver and load (run 16). ``scan_en`` is held in every timed
mode, so its leaves take ``sg13g2_buf_1`` within 90 um (about 0.5 ns against the 2.5 ns
limit). The ties and the trees are under dont_touch, so that later repairs keep them.

Spare cells
-----------

From release 1.2 the base layout carries spare cells, so that a late change can go in on
the metal layers alone. They are placed by ``flow/spares.tcl`` right after the first
global placement, before the chains are stitched and the ties shared.

The mix follows what small metal-only patches are made of. Inverting two-input gates
build any function and make up most of a patch, so they come three to a cluster from
release 2.0 (four in release 1.2). The
non-inverting gates save an inverter where the sense must be kept, and the and-or cells,
the mux and the exclusive-or cover selects, enables and compares. Buffers of two sizes
split or drive a long net, a delay cell fixes hold, and a scan flop with reset holds new
state. A tie of each value lets a pin take a new constant. The table gives release 2.0's
cluster, sized for the reach at 160 MHz (see The 160 MHz grade).

==========================================================  =====  ==========
Cells of one cluster                                        Count  Width (um)
==========================================================  =====  ==========
``sg13g2_nand2_1``, ``sg13g2_nor2_1``                       3, 3   11.52
``sg13g2_and2_1``, ``sg13g2_or2_1``                         1, 1   4.80
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``                      1, 1   4.80
``sg13g2_mux2_1``, ``sg13g2_xor2_1``                        1, 1   8.64
``sg13g2_inv_1``, ``sg13g2_inv_4``                          2, 1   5.76
``sg13g2_buf_2``, ``sg13g2_buf_8``                          1, 1   8.64
``sg13g2_dlygate4sd3_1``                                    1      4.32
``sg13g2_sdfrbpq_1``                                        1      16.80
``sg13g2_tiehi``, ``sg13g2_tielo``                          1, 1   3.84
Total                                                       21     69.12
==========================================================  =====  ==========

A cluster fills two rows of about 35 um, 261.3 um2 in all. Its size is set by the reach.
A spare X1 gate (``sg13g2_nand2_1``) at the slow corner, with an input slew of 0.1 ns,
reaches 0.3125 ns, 5% of the 6.25 ns period, at a load of about 55 fF. Less its own
loads, that leaves about 49 fF of wire, or 280 um at the layout's 0.173 fF/um. An ECO net
then runs from the logic it joins to the nearest cluster, so every point of the free rows
must lie within 280 um (Manhattan) of a cluster centre. A square grid of pitch p leaves
no point further than p from the centre of its tile, and we took p = 260 um. That gives
8 x 5 grid points over the core. A point whose place lies under an SRAM, its 20 um halo,
the corridor blockages or a fenced window moves to the nearest free place within half a
pitch. All 40 clusters found a place. The script samples the free rows every 16 um and
stops the flow if a point lies beyond the reach; the farthest lies 261 um from a cluster
centre in run 20. Release 1.2 was built for 140 MHz with a reach of 340 um, a pitch of
320 um and 28 clusters of 27 cells (10,465 um2).

The 40 clusters hold 840 cells and 10,451 um2, 1.1% of the final standard-cell area
(0.5 to 1.5% was the aim). Their 1,360 inputs are tied low through the shared ties. The clusters are placed FIRM, so
placement, legalization and repair work around them, and the gates are under dont_touch
with their outputs open. The spare flops run on ``clk`` and its synchronized reset and are
stitched into chains 0 to 6 like every other ``clk`` flop, so a change needs only their D
and Q. They are left without dont_touch, because the tree builder stops on a flop that
has it. Their clocks are free-running, since the spare cells hold no clock gate.

ECO 2 was the first change made on these clusters. It used 39 spare cells in 8 clusters
and no spare flop, and 801 cells stay free (Runs 34 to 36: ECO 2 on release 2.1's
layout). Its zero test of MAD bits 15:8 had to cross from the cluster nearest to their
flops to the one nearest to the adder, 507 um, which one X1 gate could not drive within
the reach, so the cluster's ``sg13g2_buf_8`` drives it. The longest of its nets, 771 um
from an ``sg13g2_inv_4``, has a stage delay of 0.237 ns at slow (run 35).

The 160 MHz grade
-----------------

From release 2.0 the layout is built against the 160 MHz grade of the specification
(``clk`` at 6.25 ns, ``cfg_clk`` at 12.5 ns) on the outline, pins and pin order of
release 1.2, and timed again at 140 MHz on the same database. The plan for the faster
clock:

- Clock insertion delay. The ``clk`` tree keeps a mean of at most 1.6 ns at the slow
  corner on sign-off's extraction (1.563 ns in run 16). The port budgets count from
  that mean, so the insertion delay itself costs no port time, but every 0.1 ns of
  tree carries 5 ps of derate into a port path, and 10 ps into a crossing where both
  trees grow. The ``cfg_clk`` root delay brings the two means within 50 ps at slow
  (100 ps before), which halves the imbalance that the crossing budget carries, and
  the integration figures give the means at every corner on sign-off's extraction.
- Spare flops. They set neither the late end of the skew nor the mean, and they are
  reported apart from the functional flops. The functional flops aim at the 0.131 ns
  spread of release 1.1 at the slow corner. Run 20 first hung the spare flops on
  existing leaves with a free load, after the tree. Half of them found a free leaf only
  100 to 836 um away, and the long wires broke the clock-slew limit on 44 pins at
  typical, so the tree builder places their leaves again, as in release 1.2.
- Port registers. Every output and every input with a flop at the pin keeps the flop in
  the port's cluster near the pin. At 160 MHz the output stream leaves 2.65 ns from the
  mean arrival before the uncertainty, for the flop's offset from the mean, its
  clock-to-output, the port buffer and the wire to the pin. At the slow corner the
  clock-to-output of ``sg13g2_sdfrbp_1`` and a port buffer take about 0.8 ns, so after the
  0.21 ns uncertainty and 0.08 ns of derate on a 1.6 ns tree about 1.56 ns is left for
  the offset and the wire. The through-bus windows keep their leaves.
- Hold. Hold between flops of one edge does not depend on the period, so the fast
  corner's margins stay those of release 1.2. What changes is that a hold buffer now
  takes its delay from 6.04 ns of setup time instead of 6.93 ns. The flow keeps its
  0.05 ns hold margin at the fast corner, and hold buffers are counted into the area.
- Fit stages. At placement in run 16 the stages ranged from +0.62 ns (s15) to +4.46 ns
  (s02) at 140 MHz, so the pipe is unbalanced, and at 160 MHz s15 would start 0.27 ns
  short on the same placement. Closure takes the cheapest cause first: timing-driven
  placement and sizing on the worst paths, then useful skew from a stage with slack, then
  the clock tree. Useful skew stays within the functional flops' spread. An RTL change
  comes last, moves logic between existing registers only, and names the report that calls
  for it, since a further stage would change the record timing at the output.
- Spare reach. 5% of 6.25 ns is 0.3125 ns, which the X1 gate reaches at about 55 fF at
  the slow corner. Less its own loads that leaves about 49 fF of wire, or 280 um. With a
  pitch of 260 um the grid has 8 x 5 points. To keep the spares between 0.5% and 1.5% of
  the standard-cell area, a cluster holds 21 cells: three of each inverting two-input
  gate, one of each other gate, two ``inv_1``, one ``inv_4``, the two buffers, one delay
  cell, one scan flop and the two ties (261 um2). 40 clusters then take about the area of
  the 28 clusters of release 1.2. A patch of the size of ECO 1 (two flops, one mux) then
  takes two clusters, 260 um apart. The spare flops hang on functional leaves, so their
  clock offset stays within the functional spread.
- Utilization stays at most 54.0% on the same outline (53.3% in release 1.2). If the
  faster grade takes more, the cell classes show where the area went.

Clock gates of release 2.1
--------------------------

Release 2.1 adds clock gates to the fit lane for power (specification, Power), on the
same outline, pins, rows and SRAM places. The plan for the layout:

- Gate placement. Each gate is an ordinary cell that the placer puts near the
  registers it drives. No region or fence is added. The tree builder ends the upper
  ``clk`` tree at the gate's clock pin and builds a separate branch below the gate for
  its registers, within the fanout limit of 8. It balances the gated branches against
  the free ones only coarsely, so the spread of the functional flops is reported with
  the gated and the free flops apart (``make clock-arrivals``). From run 30 the tree step
  splits a gate of more than 200 registers into copies first (Clock roots).
- Enable timing. The enable is launched by a flop that may itself sit below a gate (the
  solver's phase register does), and captured by the gate's latch, whose clock arrives
  earlier than its registers' by the branch below it. Setup on an enable therefore
  loses the launching flop's branch and gate as well as the capturing gate's lead,
  0.3 to 0.6 ns at slow, from the 6.25 ns period. Hold is the opposite case: an
  early gate clock helps it, and the risk is a gate clocked later than the flop that
  launches its enable, with no logic between (the accumulator's enable is the
  registered issue bit). Sign-off checks both at every corner and both grades, and
  the flow's 0.05 ns hold margin at fast applies to the gates' pins as to flops.
- Clock roots. The ``clk`` and ``cfg_clk`` ports and the ``cfg_clk`` root delay step stay.
  The limits do not change: the mean ``clk`` latency at slow stays at most 1.6 ns on
  sign-off's extraction (1.541 ns in release 2.0), the two clocks' means lie within
  50 ps of each other at slow and at fast, and the ``cfg_clk`` pin window of each grade
  is no narrower on either side than release 2.0's (0.180 ns late, 0.062 ns early).
  The means count the clock pins of the registers, gated or not, and leave out the
  gates' own pins and the spare flops. The root delay step picks its cells after the
  tree on the estimate at slow, and the integration figures give the means at every
  corner on extraction. A window side narrower than 2.0's is written down as open,
  with what a chip built for 2.0 must check.
- Scan enable. The scan-enable tree is built at layout over every load of ``scan_en``,
  so the new gates' test-enable pins join it without a change to the flow.
- Clock tree. Fewer flops hang on free branches, so the free part of the tree shrinks,
  and the gated branches stop between jobs. The tree keeps ``sg13g2_buf_4`` and
  ``sg13g2_buf_8`` only.
- Spare cells. The 40 clusters, their reach at 6.25 ns and their free-running scan flops
  stay. Their share of the cell area stays between 0.5% and 1.5%.
- Area. Each gated group loses its hold multiplexers, which are larger than the gate
  that replaces them, so the cell area should fall. The cell classes of 2.0 and 2.1 show
  where it went, and the utilization stays at most 54.0%.

Checks
------

``make check-floorplan`` holds the placed DEF to the targets above: utilization
53% within 3 points, six SRAMs in R0 or MX facing their channels, no cell within the
20 um halos, only through-bus cells in the corridor windows, pins on their edges and
layers, eight chains that cover every scan flop on one clock each, signals on Metal1
to Metal5, the power feed points and every supply pin on its net.
``make check-floorplan-bad`` runs the same check on ``tests/cases/floorplan_bad.def``
and passes only if all nine checks fail.
