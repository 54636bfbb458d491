Integration notes
=================

KAMPALA-FWC is delivered as one hard block with its GDS, LEF, timing views at the slow, typical and fast corners, the final netlist, the SDC of both modes and the extracted parasitics. These notes give what the chip must provide and what it can rely on. Port timing and behaviour are in the interface note.

Placement and pins
------------------

- The block is a rectangle of 2051.04 x 1288.98 um with its long axis west to east. It must be placed in R0 or MY so that the pin sides below hold.
- West edge: ``adc_data``, ``adc_valid``, ``adc_shot_start`` (the ADC interface adjoins) and ``ir_in_data``.
- East edge: ``ir_out_data``, towards the IR surface detector.
- North edge: the output stream, AXI4-Lite, clocks, resets and test ports.
- South edge: no pins. A 53 um corridor along it carries the through bus.
- Signal pins and block routing use Metal2 to Metal5. The chip can route over the block on TopMetal1 only between the block's power straps, and on TopMetal2 freely, because nothing of the block is drawn there.

Clocks and resets
-----------------

- ``clk`` (140 MHz) and ``cfg_clk`` (70 MHz) must come from one source, ``cfg_clk`` divided by two, with every ``cfg_clk`` rising edge on a ``clk`` rising edge. The block times every path between them as synchronous, with the insertion delays of its own two trees. The chip must deliver both edges to the block's clock pins with a skew that is budgeted against the crossing hold margin of the run records.
- The clock ports are timed with a driver no stronger than ``sg13g2_buf_8``, and every other port with ``sg13g2_buf_4`` and a load of 20 fF.
- ``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and must be held low for at least 8 ``clk`` cycles with both clocks running. Either can be asserted alone. The through bus keeps running through a reset of the block.

Power
-----

- Supplies are VDD and VSS at 1.2 V nominal. The block's power pins are its TopMetal1 straps, which run north to south.
- The block's IR-drop analysis feeds each rail at the points where the chip's TopMetal2 straps are taken to cross the TopMetal1 straps, every 150 um. The chip's TopMetal2 grid must cross the block at that pitch or closer, and its own drop adds to the block's. The block's static drop at its workload power is given in the README with the run that measured it, against its limit of 3% per rail, so the chip can budget the rest.
- The six SRAMs take VDD on both their periphery and array supplies, joined by the block's grid.

Test
----

- Scan: eight chains, chains 0 to 6 on ``clk`` and chain 7 on ``cfg_clk``, shifted at 25 MHz with ``scan_en`` and ``test_mode`` at 1 and both resets inactive. Chain lengths are given by the scan shift check in ``doc/own_checks.rst``. ``scan_out`` comes straight from the last flip-flop of each chain.
- ``test_mode`` at 1 bypasses both reset synchronizers, so the reset ports act directly on the registers.
- The SRAMs' built-in self-test ports are tied off inside the block, and each SRAM's ``A_DLY`` is tied to 1. Memory test must go through the functional path.
- Tie ``scan_en`` and ``test_mode`` to 0 in functional mode.
