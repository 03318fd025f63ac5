{
  "top": "cse_top",
  "files": [
    "rtl/cse_pss_tables_pkg.sv",
    "rtl/cse_sss_tables_pkg.sv",
    "rtl/cse_sram_512x64.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_clock_mux.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_rmw.sv",
    "rtl/cse_sample_cdc.sv",
    "rtl/cse_front_end.sv",
    "rtl/cse_pss_lane.sv",
    "rtl/cse_pss_corr.sv",
    "rtl/cse_pss_peak.sv",
    "rtl/cse_pss_accum.sv",
    "rtl/cse_sss_mac.sv",
    "rtl/cse_sss_fht_stage.sv",
    "rtl/cse_sss_fht.sv",
    "rtl/cse_sss.sv",
    "rtl/cse_pbch_gold.sv",
    "rtl/cse_pbch_estimate.sv",
    "rtl/cse_pbch_equalizer.sv",
    "rtl/cse_pbch_stream.sv",
    "rtl/cse_pbch.sv",
    "rtl/cse_pkt_re_skid.sv",
    "rtl/cse_pkt_status.sv",
    "rtl/cse_pkt_ctrl.sv",
    "rtl/cse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.421,
      "target_ns": 8.421
    },
    {
      "port": "rf_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rf_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cse_tb",
    "files": [
      "tb/cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pss",
      "+test=sss",
      "+test=pbch_ports",
      "+test=pbch_boundary",
      "+test=ready +seed=1",
      "+test=rf_reset",
      "+test=core_reset",
      "+test=abort",
      "+test=overrun",
      "+test=registers",
      "+test=ready +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cse_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cse_func.sdc"
    ]
  },
  "goal": {
    "figure": "pss_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
