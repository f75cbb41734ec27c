{
  "top": "cocoon_rts",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/capture_memory.v",
    "rtl/coef_memory.v",
    "rtl/lane_rx.v",
    "rtl/ebuf_read.v",
    "rtl/retrain_control.v",
    "rtl/deskew.v",
    "rtl/link.v",
    "rtl/sine_table.v",
    "rtl/tap_segment.v",
    "rtl/conv_engine.v",
    "rtl/latch_row.v",
    "rtl/coef_copy.v",
    "rtl/coef_bank.v",
    "rtl/capture_line.v",
    "rtl/profile_seq.v",
    "rtl/echo_sum.v",
    "rtl/doppler.v",
    "rtl/tx_lane.v",
    "rtl/echo_control.v",
    "rtl/echo_path.v",
    "rtl/ring_if.v",
    "rtl/reg_file.v",
    "rtl/cocoon_core.v",
    "rtl/cocoon_rts.v"
  ],
  "inc": [],
  "defines": {
    "COCOON_ENGINES": "5",
    "COCOON_LOW_POWER": "1"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "rx2_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "rx3_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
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
      "tb/cocoon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors40"
    ],
    "plusargs": [
      "+test=workload +period_ns=10.0",
      "+test=retrain +seed=1 +period_ns=10.0",
      "+test=lane_reset +period_ns=10.0",
      "+test=dp_reset +period_ns=10.0",
      "+test=rst +period_ns=10.0",
      "+test=ring +period_ns=10.0",
      "+test=profile +period_ns=10.0",
      "+test=limits +period_ns=10.0",
      "+test=late_marker +period_ns=10.0",
      "+test=vectors +period_ns=10.0",
      "+test=workload +seed=2 +period_ns=10.0",
      "+test=retrain +seed=2 +period_ns=10.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cocoon_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cocoon_rts40-100_func.sdc",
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
