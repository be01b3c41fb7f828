{
  "top": "ffe_top",
  "files": [
    "rtl/ffe_top.v",
    "rtl/ffe_axi_regs.v",
    "rtl/ffe_clock_gate.v",
    "rtl/ffe_cluster_foot.v",
    "rtl/ffe_core_regs.v",
    "rtl/ffe_fifo.v",
    "rtl/ffe_fifo_ram.v",
    "rtl/ffe_reset_sync.v",
    "rtl/ffe_search.v",
    "rtl/ffe_slicer.v",
    "rtl/ffe_tile.v",
    "rtl/ffe_tile_accumulator.v",
    "rtl/ffe_tile_adder.v",
    "rtl/ffe_tile_agreement.v",
    "rtl/ffe_tile_history.v",
    "rtl/ffe_tile_multiply.v",
    "rtl/ffe_tile_rotator.v",
    "rtl/ffe_tile_window.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ffe_tb",
    "files": [
      "tb/ffe_tb.sv",
      "tb/fakeregfile_64x64.v"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 20,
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ffe_model.py",
  "macros": [
    "fakeregfile_64x64",
    "ffe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffe_top/config.mk",
    "sdc": [
      "flow/ffe_top/ffe_top.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
