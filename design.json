{
  "top": "ftu",
  "files": [
    "rtl/ftu_clock_gate.v",
    "rtl/ftu_sync.v",
    "rtl/ftu_reset_sync.v",
    "rtl/ftu_clock_gfmux.v",
    "rtl/ftu_clock_mux.v",
    "rtl/ftu_clocking.v",
    "rtl/ftu_ingress.v",
    "rtl/ftu_hash.v",
    "rtl/ftu_dispatch.v",
    "rtl/ftu_sram.v",
    "rtl/ftu_engine.v",
    "rtl/ftu_scanner.v",
    "rtl/ftu_export.v",
    "rtl/ftu_egress.v",
    "rtl/ftu_regs.v",
    "rtl/ftu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_a",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pll_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_io",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_io_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftu_tb",
    "files": [
      "build/model/ftu_model.sv",
      "tb/ftu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=slow_uniform",
      "+test=slow_hot",
      "+test=collisions",
      "+test=aging",
      "+test=flush_hold",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_min",
      "+test=reset_min_slow",
      "+test=clock_switch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/model/ftu_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ftu_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
