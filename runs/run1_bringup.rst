Run 1: flow bring-up
====================

The flow was first run on a small stand-in of the top with the real SRAM wrappers,
clock gate and reset synchronizer, before the block's RTL existed. It reached placement.

Cause and fix
-------------

The power grid generator stopped on the first plan, which had Metal5 straps across the
whole core::

    [WARNING PDN-0178] Remaining channel (1263.8400, 67.8200) - (1882.0800, 83.3800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The Metal5 straps run parallel to the Metal1 rails and never cross them. We kept
Metal5 straps over the SRAMs only and join the rails straight to the TopMetal1 straps.
The SRAM grid's halo was narrowed to 2 um after the rails beside the macros lost their
vias (PDN-0257) with a halo of 20 um.

The placer moved the FIFO macros by 0.1 um to align pins to tracks, which put their
east edge outside the core. Macros are now placed at exact positions.

Not checked
-----------

Timing and utilization of the stand-in say nothing about the block.
