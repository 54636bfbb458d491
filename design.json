{
  "top": "kampala_fwc",
  "files": [
    "rtl/fwc_clock_gate.sv",
    "rtl/fwc_reset_sync.sv",
    "rtl/fwc_sram_256x48.sv",
    "rtl/fwc_sram_256x64.sv",
    "rtl/kampala_fwc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.143, "target_ns": 7.143},
    {"port": "cfg_clk", "period_ns": 14.286, "target_ns": 14.286}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kampala_fwc_tb",
    "files": ["tb/kampala_fwc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fwc_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_fit_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
