include = [
    "signoff/kampala_fwc.limits.toml",
    "signoff/kampala_fwc.power.toml",
    "signoff/kampala_fwc.common.toml",
]
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[vars]
grade = "140"

[files]
synth = "build/flow/synth/kampala_fwc.v"
def = "build/flow/pnr/5_final.def"
gds = "build/flow/pnr/5_final.gds"
