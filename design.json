{
  "top": "epc_cluster",
  "files": [
    "rtl/epc_pkg.sv",
    "rtl/common/epc_clock_gate.sv",
    "rtl/common/epc_reset_sync.sv",
    "rtl/common/epc_sync.sv",
    "rtl/tile/epc_bcast_select.sv",
    "rtl/tile/epc_decode.sv",
    "rtl/tile/epc_execute.sv",
    "rtl/tile/epc_multiply.sv",
    "rtl/tile/epc_operand.sv",
    "rtl/tile/epc_stack.sv",
    "rtl/tile/epc_tile.sv",
    "rtl/top/epc_imem.sv",
    "rtl/top/epc_input_fifo.sv",
    "rtl/top/epc_ring_node.sv",
    "rtl/top/epc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "step_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_step_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epc_tb",
    "files": [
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
      "+test=random +seed=2",
      "+test=starved",
      "+test=reset_in_flight"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/epc_model.py",
  "macros": [
    "fakeram_256x128",
    "epc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/epc_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gops",
    "claimed": 14.4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
