{
  "top": "epc_tile",
  "files": [
    "rtl/epc_pkg.sv",
    "rtl/common/epc_clock_gate.sv",
    "rtl/tile/epc_bcast_select.sv",
    "rtl/tile/epc_decode.sv",
    "rtl/tile/epc_execute.sv",
    "rtl/tile/epc_multiply.sv",
    "rtl/tile/epc_operand.sv",
    "rtl/tile/epc_stack.sv",
    "rtl/tile/epc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "step_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_step_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "epc_tb",
    "files": [
      "rtl/epc_pkg.sv",
      "rtl/common/epc_clock_gate.sv",
      "rtl/common/epc_reset_sync.sv",
      "rtl/common/epc_sync.sv",
      "rtl/top/epc_imem.sv",
      "rtl/top/epc_input_fifo.sv",
      "rtl/top/epc_ring_node.sv",
      "rtl/top/epc_cluster.sv",
      "tb/epc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=reload",
      "+test=bypass",
      "+test=coverage",
      "+test=step_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/spec.rst",
  "model": "model/epc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/epc_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
