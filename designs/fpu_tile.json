{
  "top": "fpu_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/tile_control.v",
    "rtl/fma_*.v",
    "rtl/side_*.v",
    "rtl/divsqrt*.v",
    "rtl/result_queue.v",
    "rtl/fpu_tile.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smelt_fpu_tb",
    "files": [
      "rtl/reset_pipe.v",
      "rtl/port_slice.v",
      "rtl/tile_arbiter.v",
      "rtl/xbar_half.v",
      "rtl/xbar_join.v",
      "rtl/writeback_arbiter.v",
      "rtl/config_unit.v",
      "rtl/config_relay.v",
      "rtl/group_config.v",
      "rtl/smelt_fpu.v",
      "tb/smelt_fpu_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/fpu_tile.func.sdc"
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
