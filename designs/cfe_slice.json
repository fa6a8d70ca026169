{
  "top": "cfe_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfe_top_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=full,accum",
      "+test=empty,edges,slice_order,framing",
      "+test=closing",
      "+test=growth,bmerge_limits",
      "+test=backpressure",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=directed",
      "+test=seed_grown,seed_negative,seed_edge,energy_range,group_weight,fold_roots"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/cfe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "event_cycles_over_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
