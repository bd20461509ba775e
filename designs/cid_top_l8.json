{
  "top": "cid_top",
  "files": [
    "rtl/cid_accumulator.v",
    "rtl/cid_apb_regs.v",
    "rtl/cid_burst_receive.v",
    "rtl/cid_clock_gate.v",
    "rtl/cid_code_gen.v",
    "rtl/cid_collector.v",
    "rtl/cid_core_regs.v",
    "rtl/cid_demod.v",
    "rtl/cid_demod_filter.v",
    "rtl/cid_demod_remod.v",
    "rtl/cid_derotator.v",
    "rtl/cid_dispatcher.v",
    "rtl/cid_ingress.v",
    "rtl/cid_lane.v",
    "rtl/cid_lanes.v",
    "rtl/cid_log2.v",
    "rtl/cid_noise_peak.v",
    "rtl/cid_pass_control.v",
    "rtl/cid_power.v",
    "rtl/cid_report_queue.v",
    "rtl/cid_reset_sync.v",
    "rtl/cid_settings_receiver.v",
    "rtl/cid_settings_sender.v",
    "rtl/cid_sincos.v",
    "rtl/cid_slice.v",
    "rtl/cid_slice_config.v",
    "rtl/cid_sram_256x32.v",
    "rtl/cid_sram_512x32.v",
    "rtl/cid_sram_512x64.v",
    "rtl/cid_sync.v",
    "rtl/cid_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cid_tb",
    "files": [
      "tb/cid_tb.sv",
      "tb/cid_tb_apb.sv",
      "tb/cid_tb_samples.sv",
      "tb/cid_tb_reports.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=phases",
      "+test=malformed",
      "+test=drop_flag",
      "+test=settings",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sweep",
      "+test=rounds",
      "+test=gaps +seed=3",
      "+test=loops"
    ],
    "defines": [
      "CID_LANES=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cid/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cid_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cid_top/config.mk",
    "sdc": [
      "constraints/cid_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "burst_interval_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CID_LANES=8"
  ]
}
