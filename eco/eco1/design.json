{
  "top": "logit_proc",
  "files": [
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/bit_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sram_64x256.sv",
    "build/eco1/src/rtl/ahb_slave.sv",
    "build/eco1/src/rtl/host_crossing.sv",
    "build/eco1/src/rtl/config_regs.sv",
    "build/eco1/src/rtl/logit_ingress.sv",
    "build/eco1/src/rtl/context_lookup.sv",
    "build/eco1/src/rtl/scale_lane.sv",
    "build/eco1/src/rtl/chunk_store.sv",
    "build/eco1/src/rtl/exp2_lane.sv",
    "build/eco1/src/rtl/sum_accumulator.sv",
    "build/eco1/src/rtl/survivor_filter.sv",
    "build/eco1/src/rtl/survivor_queue.sv",
    "build/eco1/src/rtl/topk_list.sv",
    "build/eco1/src/rtl/candidate_emit.sv",
    "build/eco1/src/rtl/logit_proc.sv"
  ],
  "inc": [
    "build/eco1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "logit_proc_tb",
    "files": [
      "build/eco1/src/sim/fakeram_256x128.sv",
      "build/eco1/src/sim/fakeram7_64x256.sv",
      "build/eco1/src/sim/ICGx1_ASAP7_75t_L.sv",
      "build/eco1/src/model/logit_model_pkg.sv",
      "build/eco1/src/tb/logit_proc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=cases +cases=build/eco1/src/tests/cases",
      "+test=backpressure +cases=build/eco1/src/tests/cases",
      "+test=host +cases=build/eco1/src/tests/cases",
      "+test=commit +cases=build/eco1/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=random +seed=2 +verilator+rand+reset+2 +cases=build/eco1/src/tests/cases",
      "+test=core_reset +cases=build/eco1/src/tests/cases",
      "+test=fabric_reset +cases=build/eco1/src/tests/cases",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +cases=build/eco1/src/tests/cases",
      "+test=crossing +cases=build/eco1/src/tests/cases",
      "+test=flags +verilator+rand+reset+2 +cases=build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/logit_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
