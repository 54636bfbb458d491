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
