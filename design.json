{
  "top": "tdec",
  "files": [
    "rtl/tdec_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/cfg_registers.sv",
    "rtl/iw_row_queue.sv",
    "rtl/iw_writer.sv",
    "rtl/dec_branch.sv",
    "rtl/dec_forward.sv",
    "rtl/dec_backward.sv",
    "rtl/dec_app.sv",
    "rtl/dec_scheduler.sv",
    "rtl/dec_sequencer.sv",
    "rtl/ss_unit.sv",
    "rtl/dec_core.sv",
    "rtl/op_lane.sv",
    "rtl/op_packer.sv",
    "rtl/mbist_controller.sv",
    "rtl/tap_controller.sv",
    "rtl/tdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb_pkg.sv",
      "tb/tdec_tb_equalizer.sv",
      "tb/tdec_tb_bytes.sv",
      "tb/tdec_tb_tap.sv",
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=turnaround +turnaround=128",
      "+test=reset +turnaround=100",
      "+test=config",
      "+test=sync_errors",
      "+test=bist_traffic",
      "+test=bist_reset",
      "+test=tap_reset",
      "+test=slow_equalizer",
      "+test=retire"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
