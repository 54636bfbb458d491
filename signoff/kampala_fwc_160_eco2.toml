include = [
    "signoff/kampala_fwc_160_eco2.limits.toml",
    "signoff/kampala_fwc.power.toml",
    "signoff/kampala_fwc.common.toml",
]
design = "build/eco2/design_160.json"
related_clocks = [["clk", "cfg_clk"]]

[vars]
grade = "160"

[files]
synth = "build/eco2/synth/kampala_fwc.v"
def = "build/eco2/pnr/6_eco.def"
gds = "build/eco2/pnr/6_eco.gds"

# FROZEN BASE
# ECO 2 is a metal-only change on release 2.1's final layout: the same cells in the same
# places, fill included, the same clock tree, and the base's ports, pin shapes, pin order
# and outline.
[frozen]
start = "build/flow/pnr/5_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# HELD FROM RELEASE 2.1
# Power on the workload within 1% of release 2.1's 29.74 mW, and the mean clock arrival
# of both clocks within 50 ps of release 2.1's at the slow and fast corners.
[[goal]]
figure = "power_mw"
min = 29.44
max = 30.04

[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min = 1.506
max = 1.606

[[goal]]
figure = "clock_arrival_cfg_clk_func_slow_1p08V_125C_ns"
min = 1.527
max = 1.627

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = 0.614
max = 0.714

[[goal]]
figure = "clock_arrival_cfg_clk_func_fast_1p32V_m40C_ns"
min = 0.619
max = 0.719

# PLANTED FAULT
# One spare gate of the floor, the nor2 that joins MAD bits 8, 10, 12 and 13, turned into
# a nand2 in the ECO's layout, must fail the equivalence of the ECO's netlist with the
# patched RTL's.
[[fault]]
name = "floor_gate_swapped"
build = "python3 tests/checks/swap_spare.py build/eco2/pnr/6_eco.def build/eco2/pnr/6_eco.changes.rpt eco_mad_zero_upper sg13g2_nand2_1"
needs = ["build/eco2/pnr/6_eco.def"]
fails = "equiv"
