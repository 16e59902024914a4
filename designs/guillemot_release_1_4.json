{
  "top": "guillemot",
  "files": [
    "build/release_1_4/src/rtl/guillemot_slice.sv",
    "build/release_1_4/src/rtl/slice_banks.sv",
    "build/release_1_4/src/rtl/slice_blend.sv",
    "build/release_1_4/src/rtl/slice_coef.sv",
    "build/release_1_4/src/rtl/slice_delay.sv",
    "build/release_1_4/src/rtl/slice_fill.sv",
    "build/release_1_4/src/rtl/slice_filter.sv",
    "build/release_1_4/src/rtl/slice_gradient.sv",
    "build/release_1_4/src/rtl/slice_output.sv",
    "build/release_1_4/src/rtl/slice_phase.sv",
    "build/release_1_4/src/rtl/slice_window.sv",
    "build/release_1_4/src/rtl/sram_line_bank.sv",
    "build/release_1_4/src/rtl/sram_coef_table.sv",
    "build/release_1_4/src/rtl/clock_gate.sv",
    "build/release_1_4/src/rtl/top_apb_registers.sv",
    "build/release_1_4/src/rtl/top_coef_transfer.sv",
    "build/release_1_4/src/rtl/top_config_copy.sv",
    "build/release_1_4/src/rtl/top_gather.sv",
    "build/release_1_4/src/rtl/top_pixel_control.sv",
    "build/release_1_4/src/rtl/top_reset.sv",
    "build/release_1_4/src/rtl/top_scatter.sv",
    "build/release_1_4/src/rtl/top_sequencer.sv",
    "build/release_1_4/src/rtl/top_source.sv",
    "build/release_1_4/src/rtl/top_status_transfer.sv",
    "build/release_1_4/src/rtl/sync_bit.sv",
    "build/release_1_4/src/rtl/reset_sync.sv",
    "build/release_1_4/src/rtl/guillemot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guillemot_tb",
    "files": [
      "build/release_1_4/src/model/guillemot_model_pkg.sv",
      "build/release_1_4/src/tb/guillemot_tb_pkg.sv",
      "build/release_1_4/src/tb/guillemot_bench_pkg.sv",
      "build/release_1_4/src/tb/guillemot_tb_if.sv",
      "build/release_1_4/src/tb/guillemot_tb.sv"
    ],
    "inc": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=underrun",
      "+test=apb,coef_reset",
      "+test=coef",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=stream",
      "+test=scale4x",
      "+test=disable",
      "+test=lost"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1_4/src/model/guillemot_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "guillemot_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.cfg.tcl",
    "sdc": [
      "constraints/guillemot.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
