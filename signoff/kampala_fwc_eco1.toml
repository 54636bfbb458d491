include = [
    "signoff/kampala_fwc_eco1.limits.toml",
    "signoff/kampala_fwc.power.toml",
    "signoff/kampala_fwc.common.toml",
]
design = "build/eco1/design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/eco1/synth/kampala_fwc.v"
def = "build/eco1/pnr/6_eco.def"
gds = "build/eco1/pnr/6_eco.gds"

# FROZEN BASE
# ECO 1 is a metal-only change on the final layout of the base: the same cells in the same
# places, fill included, with the base's ports, pin shapes, pin order and outline. Given
# the base's database as its start, the check stopped on its schema revision (0.139
# against the 0.129 that it reads), so it starts from the base's final DEF.
[frozen]
start = "build/flow/pnr/5_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]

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
