{
  "top": "spmv_lane",
  "files": [
    "rtl/pkg/spmv_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/nz_bank_ram.sv",
    "rtl/lib/col_table_ram.sv",
    "rtl/lib/sum_bank_ram.sv",
    "rtl/fp/fp32_lzc.sv",
    "rtl/fp/fp32_mul24.sv",
    "rtl/fp/fp32_fma.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "spmv_core_tb",
    "files": [
      "rtl/lib/bit_sync.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/vector_bank_ram.sv",
      "rtl/fp/fp32_add.sv",
      "rtl/top/*.sv",
      "tb/router_model.sv",
      "tb/ring_agent.sv",
      "tb/spmv_core_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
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
  "spec": "doc/spec.rst",
  "model": "model/spmv_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/spmv_lane.mk",
    "sdc": ["flow/sdc/spmv_lane.func.sdc", "flow/sdc/spmv_lane.shift.sdc"]
  },
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["FPGA Multi-Processor for Sparse Matrix Applications"]}
}
