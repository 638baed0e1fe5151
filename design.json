{
  "top": "felloe_eq",
  "files": [
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_256x128.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_passthru.sv",
    "rtl/eq_apb.sv",
    "rtl/eq_bp_ingress.sv",
    "rtl/eq_transpose.sv",
    "rtl/eq_slot_ctrl.sv",
    "rtl/eq_ctx.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_reduce.sv",
    "rtl/eq_egress.sv",
    "rtl/eq_cd_ingress.sv",
    "rtl/felloe_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "felloe_eq_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/felloe_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure,backpressure_updates,backpressure_random,backpressure_guard,backpressure_slow",
      "+test=slow_default,slow_lossless",
      "+test=reset_core +seed=3",
      "+test=reset_apb,reset_short",
      "+test=apb_race,latency_backlog",
      "+test=boundaries,extremes",
      "+test=tags,drop_race",
      "+test=versions,freeze_drain",
      "+test=ctrl_reset",
      "+test=freeze_hold,freeze_toggle",
      "+test=freeze_reset,freeze_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/felloe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_cell_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
