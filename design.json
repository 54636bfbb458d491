{
  "top": "kampala_fwc",
  "files": [
    "rtl/fwc_clock_gate.sv",
    "rtl/fwc_reset_sync.sv",
    "rtl/fwc_sram_256x48.sv",
    "rtl/fwc_sram_256x64.sv",
    "rtl/fwc_input.sv",
    "rtl/fwc_wave_buffer.sv",
    "rtl/fwc_noise.sv",
    "rtl/fwc_segmenter.sv",
    "rtl/fwc_context.sv",
    "rtl/fwc_front.sv",
    "rtl/fwc_fit_table.sv",
    "rtl/fwc_fit_round.sv",
    "rtl/fwc_fit_divider.sv",
    "rtl/fwc_fit_multiplier.sv",
    "rtl/fwc_fit_solver.sv",
    "rtl/fwc_fit_pipe.sv",
    "rtl/fwc_fit_lane.sv",
    "rtl/fwc_through_bus.sv",
    "rtl/fwc_axil_regs.sv",
    "rtl/fwc_axil_clear.sv",
    "rtl/fwc_packer.sv",
    "rtl/fwc_out_slice.sv",
    "rtl/fwc_out_fifo.sv",
    "rtl/kampala_fwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.286,
      "target_ns": 14.286
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kampala_fwc_tb",
    "files": [
      "tb/fwc_tb_pkg.sv",
      "tb/kampala_fwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=axil",
      "+test=degenerate",
      "+test=segments",
      "+test=config",
      "+test=counters",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=stall",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fwc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_140.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
