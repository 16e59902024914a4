{
  "top": "guillemot_slice",
  "files": [
    "rtl/guillemot_slice.sv",
    "rtl/slice_banks.sv",
    "rtl/slice_blend.sv",
    "rtl/slice_coef.sv",
    "rtl/slice_delay.sv",
    "rtl/slice_fill.sv",
    "rtl/slice_filter.sv",
    "rtl/slice_gradient.sv",
    "rtl/slice_output.sv",
    "rtl/slice_phase.sv",
    "rtl/slice_window.sv",
    "rtl/sram_line_bank.sv",
    "rtl/sram_coef_table.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "guillemot_tb",
    "files": [
      "rtl/top_apb_registers.sv",
      "rtl/top_coef_transfer.sv",
      "rtl/top_config_copy.sv",
      "rtl/top_gather.sv",
      "rtl/top_pixel_control.sv",
      "rtl/top_reset.sv",
      "rtl/top_scatter.sv",
      "rtl/top_sequencer.sv",
      "rtl/top_source.sv",
      "rtl/top_status_transfer.sv",
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/guillemot.sv",
      "model/guillemot_model_pkg.sv",
      "tb/guillemot_tb_pkg.sv",
      "tb/guillemot_bench_pkg.sv",
      "tb/guillemot_tb_if.sv",
      "tb/guillemot_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=underrun",
      "+test=apb",
      "+test=coef",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=stream",
      "+test=scale4x",
      "+test=disable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/guillemot_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.cfg.tcl",
    "sdc": [
      "constraints/guillemot_slice.func.sdc"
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
