{
  "top": "spmv_core",
  "files": [
    "rtl/pkg/spmv_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/fp/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0,   "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "spmv_core_tb",
    "files": [
      "tb/router_model.sv",
      "tb/ring_agent.sv",
      "tb/spmv_core_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=chain",
      "+test=cg",
      "+test=limits",
      "+test=order",
      "+test=loopback",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spmv_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x128", "spmv_lane"],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/spmv_core.mk",
    "sdc": ["flow/sdc/spmv_core.func.sdc", "flow/sdc/spmv_core.shift.sdc"]
  },
  "goal": {"figure": "spmv_nonzeros_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["FPGA Multi-Processor for Sparse Matrix Applications"]}
}
