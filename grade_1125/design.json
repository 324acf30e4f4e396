{
  "top": "tau_engine",
  "files": [
    "build/g1125/src/rtl/tau_pkg.sv",
    "build/g1125/src/rtl/tau_clock_gate.sv",
    "build/g1125/src/rtl/tau_clock_mux.sv",
    "build/g1125/src/rtl/tau_sync.sv",
    "build/g1125/src/rtl/tau_reset_sync.sv",
    "build/g1125/src/rtl/tau_sram_32x46.sv",
    "build/g1125/src/rtl/tau_sram_256x128.sv",
    "build/g1125/src/rtl/tau_apb_if.sv",
    "build/g1125/src/rtl/tau_regs.sv",
    "build/g1125/src/rtl/tau_seed_sort.sv",
    "build/g1125/src/rtl/tau_ingest.sv",
    "build/g1125/src/rtl/tau_xbar.sv",
    "build/g1125/src/rtl/tau_cone_gather.sv",
    "build/g1125/src/rtl/tau_fetch.sv",
    "build/g1125/src/rtl/tau_weight_mem.sv",
    "build/g1125/src/rtl/tau_mac_lane.sv",
    "build/g1125/src/rtl/tau_mac_array.sv",
    "build/g1125/src/rtl/tau_pool.sv",
    "build/g1125/src/rtl/tau_net_seq.sv",
    "build/g1125/src/rtl/tau_output.sv",
    "build/g1125/src/rtl/tau_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tau_engine_tb",
    "files": [
      "build/g1125/src/tb/tau_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +case=random1 +seed=1",
      "+test=random +case=random2 +seed=2",
      "+test=corner +seed=4",
      "+test=backpressure +seed=5",
      "+test=apb +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset,row_lost,row_kept +seed=8",
      "+test=resets +seed=9",
      "+test=apb_periods +seed=10",
      "+test=apb_wait_limit,apb_stop_answer +seed=11",
      "+test=apb_late_answer,apb_request_hold,apb_slow_answer +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tau_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tau_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
