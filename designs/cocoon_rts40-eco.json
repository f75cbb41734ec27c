{
  "top": "cocoon_rts",
  "files": [
    "build/cocoon_rts40-eco/source/rtl/synchronizer.v",
    "build/cocoon_rts40-eco/source/rtl/reset_sync.v",
    "build/cocoon_rts40-eco/source/rtl/clock_gate.v",
    "build/cocoon_rts40-eco/source/rtl/capture_memory.v",
    "build/cocoon_rts40-eco/source/rtl/coef_memory.v",
    "build/cocoon_rts40-eco/source/rtl/lane_rx.v",
    "build/cocoon_rts40-eco/source/rtl/ebuf_read.v",
    "build/cocoon_rts40-eco/source/rtl/retrain_control.v",
    "build/cocoon_rts40-eco/source/rtl/deskew.v",
    "build/cocoon_rts40-eco/source/rtl/link.v",
    "build/cocoon_rts40-eco/source/rtl/sine_table.v",
    "build/cocoon_rts40-eco/source/rtl/tap_segment.v",
    "build/cocoon_rts40-eco/source/rtl/conv_engine.v",
    "build/cocoon_rts40-eco/source/rtl/latch_row.v",
    "build/cocoon_rts40-eco/source/rtl/coef_copy.v",
    "build/cocoon_rts40-eco/source/rtl/coef_bank.v",
    "build/cocoon_rts40-eco/source/rtl/capture_line.v",
    "build/cocoon_rts40-eco/source/rtl/profile_seq.v",
    "build/cocoon_rts40-eco/source/rtl/echo_sum.v",
    "build/cocoon_rts40-eco/source/rtl/doppler.v",
    "build/cocoon_rts40-eco/source/rtl/tx_lane.v",
    "build/cocoon_rts40-eco/source/rtl/echo_control.v",
    "build/cocoon_rts40-eco/source/rtl/echo_path.v",
    "build/cocoon_rts40-eco/source/rtl/ring_if.v",
    "build/cocoon_rts40-eco/source/rtl/reg_file.v",
    "build/cocoon_rts40-eco/source/rtl/cocoon_core.v",
    "build/cocoon_rts40-eco/source/rtl/cocoon_rts.v"
  ],
  "inc": [],
  "defines": {
    "COCOON_ENGINES": "5",
    "COCOON_LOW_POWER": "1"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.4286,
      "target_ns": 11.4286
    },
    {
      "port": "rx0_clk",
      "period_ns": 91.4286,
      "target_ns": 91.4286
    },
    {
      "port": "rx1_clk",
      "period_ns": 91.4286,
      "target_ns": 91.4286
    },
    {
      "port": "rx2_clk",
      "period_ns": 91.4286,
      "target_ns": 91.4286
    },
    {
      "port": "rx3_clk",
      "period_ns": 91.4286,
      "target_ns": 91.4286
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cocoon_tb",
    "files": [
      "build/cocoon_rts40-eco/source/tb/cocoon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors40"
    ],
    "plusargs": [
      "+test=workload",
      "+test=retrain +seed=1",
      "+test=lane_reset",
      "+test=dp_reset",
      "+test=rst",
      "+test=ring",
      "+test=profile",
      "+test=limits",
      "+test=late_marker",
      "+test=vectors",
      "+test=workload +seed=2",
      "+test=retrain +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/cocoon_rts40-eco/source/model/cocoon_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cocoon_rts_func.sdc",
      "constraints/cocoon_rts_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
