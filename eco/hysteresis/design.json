{
  "top": "rfu_top",
  "files": [
    "build/eco/hysteresis/rtl/rfu_pkg.sv",
    "build/eco/hysteresis/rtl/rfu_area.sv",
    "build/eco/hysteresis/rtl/rfu_sram_256x128.sv",
    "build/eco/hysteresis/rtl/rfu_sram_256x64.sv",
    "build/eco/hysteresis/rtl/rfu_sync.sv",
    "build/eco/hysteresis/rtl/rfu_reset_sync.sv",
    "build/eco/hysteresis/rtl/rfu_eval.sv",
    "build/eco/hysteresis/rtl/rfu_ring_station.sv",
    "build/eco/hysteresis/rtl/rfu_slice.sv",
    "build/eco/hysteresis/rtl/rfu_slice_emit.sv",
    "build/eco/hysteresis/rtl/rfu_slice_fetch.sv",
    "build/eco/hysteresis/rtl/rfu_slice_lane.sv",
    "build/eco/hysteresis/rtl/rfu_slice_link.sv",
    "build/eco/hysteresis/rtl/rfu_slice_offer.sv",
    "build/eco/hysteresis/rtl/rfu_slice_pick.sv",
    "build/eco/hysteresis/rtl/rfu_slice_ports.sv",
    "build/eco/hysteresis/rtl/rfu_slice_state.sv",
    "build/eco/hysteresis/rtl/rfu_top.sv",
    "build/eco/hysteresis/rtl/rfu_top_control.sv",
    "build/eco/hysteresis/rtl/rfu_top_increments.sv",
    "build/eco/hysteresis/rtl/rfu_top_input.sv",
    "build/eco/hysteresis/rtl/rfu_top_issue.sv",
    "build/eco/hysteresis/rtl/rfu_top_landing.sv",
    "build/eco/hysteresis/rtl/rfu_top_output.sv",
    "build/eco/hysteresis/rtl/rfu_top_sequencer.sv",
    "build/eco/hysteresis/rtl/rfu_top_write_lanes.sv"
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
      "build/eco/hysteresis/tb/rfu_tb_model_pkg.sv",
      "build/eco/hysteresis/tb/rfu_tb_tree_pkg.sv",
      "build/eco/hysteresis/tb/rfu_tb.sv"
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
      "+test=chain +also=hysteresis",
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
