{
  "top": "rfu_top",
  "files": [
    "rtl/rfu_pkg.sv",
    "rtl/rfu_area.sv",
    "rtl/rfu_sram_256x128.sv",
    "rtl/rfu_sram_256x64.sv",
    "rtl/rfu_sync.sv",
    "rtl/rfu_reset_sync.sv",
    "rtl/rfu_eval.sv",
    "rtl/rfu_ring_station.sv",
    "rtl/rfu_slice.sv",
    "rtl/rfu_slice_emit.sv",
    "rtl/rfu_slice_fetch.sv",
    "rtl/rfu_slice_lane.sv",
    "rtl/rfu_slice_link.sv",
    "rtl/rfu_slice_offer.sv",
    "rtl/rfu_slice_pick.sv",
    "rtl/rfu_slice_ports.sv",
    "rtl/rfu_slice_state.sv",
    "rtl/rfu_top.sv",
    "rtl/rfu_top_control.sv",
    "rtl/rfu_top_increments.sv",
    "rtl/rfu_top_input.sv",
    "rtl/rfu_top_issue.sv",
    "rtl/rfu_top_landing.sv",
    "rtl/rfu_top_output.sv",
    "rtl/rfu_top_sequencer.sv",
    "rtl/rfu_top_write_lanes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfu_tb",
    "files": [
      "tb/rfu_tb_model_pkg.sv",
      "tb/rfu_tb_tree_pkg.sv",
      "tb/rfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/area_vectors.hex",
      "tests/cases/union_vectors.hex",
      "tests/cases/rotation_heavy_1.hex",
      "tests/cases/rotation_heavy_2.hex",
      "tests/cases/rotation_heavy_3.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=rotations +also=candidates",
      "+test=conflicts +also=contexts",
      "+test=latency",
      "+test=chain",
      "+test=backpressure",
      "+test=ring",
      "+test=resets",
      "+test=errors",
      "+test=boundary",
      "+test=nodes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rfu_slice",
    "rfu_eval"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfu_top/config.mk",
    "sdc": [
      "flow/constraints/rfu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_treelet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}