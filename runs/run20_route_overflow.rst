Global-route overflow at the upper waveform row
===============================================

Every layout up to release 1.2 left global routing over the adjusted capacity, by 382
tracks in run 16 and by 423 tracks on 167 gcell edges in the first 160 MHz layout.
Detailed routing cleared it each time. We traced the overflow to nets that cross the
upper waveform row, opened a wider passage in that row, and then, once the pins were
held at release 1.2's places, made placement weigh routes so that no unit spreads over
both sides of the row. Global routing of the release 2.0 layout ends 5 tracks over, on
five gcell edges with one track each, all with free tracks left.

Cause
-----

In the 160 MHz layout, 163 of the 164 entries of the congestion report are vertical.
Each of them lies in the band of the upper waveform row (y = 363 to 482 um), at one of
two places:

- the 40 um gap between SRAM 2 and SRAM 3 (x = 612 to 655 um), with capacities of 10
  to 17 against uses of 11 to 21;
- the 16 um die margin west of SRAM 2, which stands flush with the core's west edge
  (x = 0 to 22 um), with capacities of 3 to 17 against uses of 4 to 20.

The SRAMs block Metal1 to Metal4, and Metal2 and Metal4 are the only vertical signal
layers, so a net from the channel to the north half of the die must pass the row at
the gap, at the west margin or beyond the east end of SRAM 3. We took the guides of the
first global route of the 160 MHz layout (3_cts.odb) and sorted the nets that cross
the row at each passage by the registers in front of and behind them.

==================================================  ===========  =======
Nets crossing the upper row                         West margin  Gap
==================================================  ===========  =======
Read data, wave-buffer read registers to segmenter  25           65
Noise estimator to context and its own registers    13           2
Fit lane to the wave-buffer SRAM pins               0            16
Fit lane, other                                     0            10
Clock, scan enable, reset                           1            9
Other front-end nets                                3            6
Total                                               42           108
==================================================  ===========  =======

The segmenter's 720 registers are placed north of SRAM 2 (x = 78 to 385 um, y = 535
to 803 um at the 10th and 90th percentiles), next to the context that it writes. Its
96-bit read data comes from the read registers along the top of the channel
(y = 320 to 331 um). The placer sees only about 200 um between the two, but a route
must first run west to the margin or east to the gap. The channel holds 62,000 um2 of
cells on 150,000 um2 of rows (41%), and the segmenter alone has 48,000 um2 of
registers, so at the placement density of 0.62 it cannot move into the channel.

The passages are also too narrow. With the Metal2 adjustment of 0.65 and the Metal4
adjustment of 0.15, a 7.2 um gcell has 17 vertical tracks. The gap and the margin
together give about 130 tracks against the 150 nets that cross there. Neither passage
holds a cell, so their Metal2 tracks are not used for pin access. For this reason the
detailed router cleared the overflow in its first pass.

Fix
---

SRAM 3 now stands 80 um east of SRAM 2 (``wave_passage`` in ``flow/settings.tcl``).
The lower row keeps its 40 um gap, because its gap carries only channel-to-corridor
nets and was never congested. The rows that the 20 um halos leave in the wider gap are
removed in ``flow/floorplan.tcl``. At first we only blocked them (run B). The rails of
those rows still drew via stacks from the TopMetal1 strap at x = 638 um, and the
gcells beside it dropped to 7 tracks. Run C confirms that without the rows, the
passage carries no supply shapes.

The outline, the pins and the pin order are unchanged. The utilization figure is
measured against the core's box (``flow/reports.tcl``), so the removed rows do not
change it.

Runs
----

Each run rebuilt the floorplan, placement, clock tree and routing with
``make route THREADS=4`` from the 160 MHz synthesis netlist. Runs A, C and F continued
with ``make final THREADS=4``. Overflow is in tracks over the adjusted capacity after
the last incremental global route, with the first global route in brackets. Setup and
hold are ``setup_wns_ns`` and ``hold_wns_ns`` from the stage reports, and utilization
is that of 4_route.rpt.

===  ==================================  =========  =====  =====  =====  ======  =====
Run  Floorplan                           Overflow   Setup  Setup  Setup  Hold    Util.
                                                    3_cts  route  final  final   (%)
===  ==================================  =========  =====  =====  =====  ======  =====
A    Release: 40 um gaps                 423 (534)  0.203  0.228  0.087  0.054   53.9
B    80 um gaps, rows blocked            57 (57)    0.230  0.219  --     0.053   53.8
C    80 um gaps, rows removed            3 (7)      0.180  0.191  0.118  0.054   54.0
D    60 um gaps, rows removed            262 (260)  0.166  0.185  --     0.054   53.8
E    100 um gaps, rows removed           6 (6)      0.160  0.181  --     0.059   54.0
F    80 um upper gap only, rows removed  6 (3)      0.194  0.265  0.120  0.059   54.0
G    As F, 40% screen at the mouth       192 (208)  0.165  0.138  --     0.058   53.8
===  ==================================  =========  =====  =====  =====  ======  =====

The hold column gives 4_route where the run stopped there. In run F, 4_route.rpt
shows 918,101 um2 of cells, which gives a utilization of 53.97%. Run C ends at
919,581 um2 (54.02%), because its clock tree came out with more leaf buffers and
route-stage repair added 928 hold buffers (593 in run A). We chose run F. It moves
only one SRAM, keeps the lower row as released and stays under 54.0%.

In run F, every remaining entry is horizontal. They lie in the channel just west of
the passage's south mouth (x = 583 to 598 um, y = 310 to 331 um), 1 or 2 tracks over.
The placer fills the rows there to 59 to 62%, against 42% in the middle of the channel.
Run G put a 40% density screen over the channel below the mouth. It pushed those cells
west, and the read data went back to the die margin, so we dropped the screen.

Pins of release 1.2 and routability
-----------------------------------

Runs A to G placed the pins with the pin placer, which moved 458 of the 489 signal pins
from their release 1.2 places once the RTL had changed. With every pin back at its
release 1.2 place, layer and size (``flow/floorplan.tcl``), the same floorplan as run F,
the spare grid of 40 clusters and the spare flops on functional leaves, the placement
came out differently and global routing ended 1,027 tracks over (run H), 596 of them at
the passage. We classified the unnamed cells by the units of their named neighbours and
counted the nets with a pin in the channel and a pin north of the upper row (3_cts.def).

========================================  =====
Nets crossing the upper row (run H)       Nets
========================================  =====
Segmenter to segmenter                    134
Wave-buffer read registers to segmenter   50
Fit pipe to fit pipe                      48
Context to context                        31
Noise estimator to noise estimator        14
Other                                     49
Total                                     326
========================================  =====

Most crossing nets join cells of one unit, so the cause is the placer spreading units
over both sides of the row: its wire model sees a short straight line across an SRAM,
not the detour round it. A region adjustment of 0.15 on Metal2 over the passage and the
west margin (run I) only cuts capacity further in this router, and ended 1,434 tracks
over, so we dropped it. The first placement skipped the pins and both placements
weighed wire length and timing alone. With the pins fixed we let the first placement
see them and made both placements routability-driven (``flow/place.tcl``), which judges
congestion from global routes and swells cells where routes crowd (run J).

===  ===================================  =============  =====  =====  =====  =====  =====
Run  Change                               Overflow       Setup  Setup  Setup  Hold   Util.
                                                         3_cts  route  final  final  (%)
===  ===================================  =============  =====  =====  =====  =====  =====
H    Pins of 1.2, as F otherwise          1,027          0.211  -1.15  0.105  0.059  54.0
I    H with Metal2 at 0.15 in passages    1,434 (1,377)  0.211  0.212  0.100  0.051  53.8
J    H with routability-driven placement  5 (6)          0.269  0.292  0.169  0.056  53.8
===  ===================================  =============  =====  =====  =====  =====  =====

Run J crosses the row with 250 nets, 76 of them into the segmenter. The five gcell
edges left over hold one track each: three horizontal ones in the channel at the
passage's south mouth (x = 583 to 598 um, y = 317 to 338 um), one vertical at the east
end of SRAM 3 and one near the north edge. More rounds of congestion repair (200 in
place of the default) and a Metal3 adjustment of 0.45 in place of 0.5 left the count
at 5. Those edges keep free tracks under the adjustment, which holds Metal2 and Metal3
back for pin access. A flat adjustment of 0.2 on every layer (run K, from run J's clock
tree database) still ended 1 track over, and its detailed routing took the same CPU
time (53.5 s against 52.2 s), the same passes (0 violations after the first of them,
from 23,326 against 23,583) and 0.3% less wire (3,129,834 against 3,140,746 um), with
setup at the route stage at +0.285 against +0.292 ns. The overflow that is left is
therefore what the adjustment holds back and not a shortage of tracks, and neither
setting reaches zero. We keep the adjustment of release 1.2, under which every
released layout was routed and signed off, because the flat one moves every route on
the die for one track.

Detailed routing
----------------

==========================  ==========  ==========
Detailed router             Run A       Run F
==========================  ==========  ==========
Violations after pass 0     23,696      23,612
Passes to 0 violations      1           1
Passes run                  5           4
Wire length                 3,166,851   3,145,817
Metal2 / Metal3 (um)        745,496 /   751,357 /
                            1,179,584   1,174,940
Metal4 / Metal5 (um)        540,584 /   545,118 /
                            577,135     559,649
Vias                        424,766     425,568
Violations at 4_route       0           0
==========================  ==========  ==========

After the change, the ECO stage reports no violations of setup, hold, slew,
capacitance, fanout or DRC (4_eco.violations.rpt).

Not checked
-----------

- We took only one placement draw of each floorplan. The setup figures of runs A to G
  vary by about 0.04 ns at the same stage, on fit-lane multiplier paths that the
  change does not touch, so those differences are placement noise and not the cost of
  the passage.
- On run F, ``make check-floorplan`` passes all ten checks. Run F was not signed off.
  Run J is the layout of run 20, which was.
- Runs A to G kept the spare grid of release 1.2 (28 clusters, 340 um reach). Runs H
  to J have the 40 clusters of the 160 MHz grade.
