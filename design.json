{
  "top": "firetail_trg",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/prefix_adder.sv",
    "rtl/fe_channel.sv",
    "rtl/front_end_array.sv",
    "rtl/region_summer.sv",
    "rtl/total_marks.sv",
    "rtl/delay_sram.sv",
    "rtl/delay_line.sv",
    "rtl/timestamp.sv",
    "rtl/pulse_finder.sv",
    "rtl/classifier.sv",
    "rtl/sample_path.sv",
    "rtl/queue_sram.sv",
    "rtl/candidate_queue.sv",
    "rtl/pairing_engine.sv",
    "rtl/record_output.sv",
    "rtl/status_counters.sv",
    "rtl/commit_apb.sv",
    "rtl/commit_core.sv",
    "rtl/snapshot_apb.sv",
    "rtl/snapshot_core.sv",
    "rtl/apb_bank.sv",
    "rtl/firetail_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "firetail_trg_tb",
    "files": [
      "tb/firetail_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=idle",
      "+test=partial",
      "+test=sustained_workload",
      "+test=sustained_l255",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=directed_front_end",
      "+test=directed_window",
      "+test=time_wrap",
      "+test=directed_apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/firetail_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/firetail_trg_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}