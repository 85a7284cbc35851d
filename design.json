{
  "top": "gdc",
  "files": [
    "rtl/gdc_clock_gate.sv",
    "rtl/gdc_sync.sv",
    "rtl/gdc_reset_sync.sv",
    "rtl/gdc_sram_256x16.sv",
    "rtl/gdc_sram_256x32.sv",
    "rtl/gdc_dispatch.sv",
    "rtl/gdc_lane.sv",
    "rtl/gdc_golden_queue.sv",
    "rtl/gdc_golden_window.sv",
    "rtl/gdc_golden.sv",
    "rtl/gdc_live_in.sv",
    "rtl/gdc_register.sv",
    "rtl/gdc_compare.sv",
    "rtl/gdc_defect_out.sv",
    "rtl/gdc_ring.sv",
    "rtl/gdc_config.sv",
    "rtl/gdc_tap.sv",
    "rtl/gdc_mbist.sv",
    "rtl/gdc_mbist_collar.sv",
    "rtl/gdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gdc_tb",
    "files": [
      "tb/gdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half",
      "+test=worst",
      "+test=uneven",
      "+test=stalls +seed=7",
      "+test=band_shift",
      "+test=reset_core",
      "+test=reset_ring +stripe0_lag=60 +stripe1_lag=120",
      "+test=reset_tap",
      "+test=ring +stripe2_lag=100 +stripe3_lag=160",
      "+test=bist +stripe2_lag=130 +stripe3_lag=100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gdc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}