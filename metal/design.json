{
  "top": "tau_engine",
  "files": [
    "build/metal/src/rtl/tau_pkg.sv",
    "build/metal/src/rtl/tau_clock_gate.sv",
    "build/metal/src/rtl/tau_clock_mux.sv",
    "build/metal/src/rtl/tau_sync.sv",
    "build/metal/src/rtl/tau_reset_sync.sv",
    "build/metal/src/rtl/tau_sram_32x46.sv",
    "build/metal/src/rtl/tau_sram_256x128.sv",
    "build/metal/src/rtl/tau_apb_if.sv",
    "build/metal/src/rtl/tau_regs.sv",
    "build/metal/src/rtl/tau_seed_sort.sv",
    "build/metal/src/rtl/tau_ingest.sv",
    "build/metal/src/rtl/tau_xbar.sv",
    "build/metal/src/rtl/tau_cone_gather.sv",
    "build/metal/src/rtl/tau_fetch.sv",
    "build/metal/src/rtl/tau_weight_mem.sv",
    "build/metal/src/rtl/tau_mac_lane.sv",
    "build/metal/src/rtl/tau_mac_array.sv",
    "build/metal/src/rtl/tau_pool.sv",
    "build/metal/src/rtl/tau_net_seq.sv",
    "build/metal/src/rtl/tau_output.sv",
    "build/metal/src/rtl/tau_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/metal/src/tb/tau_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=random +case=random1 +seed=1 +cases=build/metal/src/tests/cases",
      "+test=random +case=random2 +seed=2 +cases=build/metal/src/tests/cases",
      "+test=corner +seed=4 +cases=build/metal/src/tests/cases",
      "+test=backpressure +seed=5 +cases=build/metal/src/tests/cases",
      "+test=apb +seed=6 +cases=build/metal/src/tests/cases",
      "+test=core_reset +seed=7 +cases=build/metal/src/tests/cases",
      "+test=apb_reset +seed=8 +cases=build/metal/src/tests/cases",
      "+test=resets +seed=9 +cases=build/metal/src/tests/cases",
      "+test=apb_periods +seed=10 +cases=build/metal/src/tests/cases",
      "+test=apb_wait_limit +seed=11 +cases=build/metal/src/tests/cases",
      "+test=apb_late_answer +seed=12 +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/model/tau_model.py",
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
