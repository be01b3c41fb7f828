{
  "top": "ffe_tile",
  "files": [
    "rtl/ffe_tile.v",
    "rtl/ffe_tile_accumulator.v",
    "rtl/ffe_tile_adder.v",
    "rtl/ffe_tile_agreement.v",
    "rtl/ffe_tile_history.v",
    "rtl/ffe_tile_multiply.v",
    "rtl/ffe_tile_rotator.v",
    "rtl/ffe_tile_window.v",
    "rtl/ffe_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ffe_tb",
    "files": [
      "rtl/ffe_top.v",
      "rtl/ffe_axi_regs.v",
      "rtl/ffe_cluster_foot.v",
      "rtl/ffe_core_regs.v",
      "rtl/ffe_fifo.v",
      "rtl/ffe_fifo_ram.v",
      "rtl/ffe_reset_sync.v",
      "rtl/ffe_search.v",
      "rtl/ffe_slicer.v",
      "tb/ffe_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "instance": "dut.u_tile_12",
    "plusargs": [
      "+test=workload",
      "+test=access_rules",
      "+test=contiguous",
      "+test=control_reset",
      "+test=core_reset",
      "+test=delay_steps",
      "+test=mid_traffic",
      "+test=reset_read",
      "+test=reset_write",
      "+test=search_residue",
      "+test=search_restart",
      "+test=valid_gap"
    ],
    "data": [
      "build/vectors"
    ],
    "seconds": 20
  },
  "spec": "doc/specification.rst",
  "model": "model/ffe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffe_tile/config.mk",
    "sdc": [
      "flow/ffe_tile/ffe_tile.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
