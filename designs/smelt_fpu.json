{
  "top": "smelt_fpu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smelt_fpu_tb",
    "files": [
      "tb/smelt_fpu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=directed_ops",
      "+test=random_ops",
      "+test=collide",
      "+test=writeback",
      "+test=divmix",
      "+test=queue_stall",
      "+test=fence",
      "+test=config",
      "+test=reset",
      "+test=arbiter_fairness",
      "+test=workload",
      "+test=undefined_ops"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smelt_ref.py",
  "macros": [
    "fpu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/smelt_fpu.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
