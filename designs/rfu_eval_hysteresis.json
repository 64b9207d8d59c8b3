{
  "top": "rfu_eval",
  "files": [
    "build/eco/hysteresis/rtl/rfu_pkg.sv",
    "build/eco/hysteresis/rtl/rfu_area.sv",
    "build/eco/hysteresis/rtl/rfu_eval.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rfu_tb",
    "files": [
      "build/eco/hysteresis/rtl/rfu_sram_256x128.sv",
      "build/eco/hysteresis/rtl/rfu_sram_256x64.sv",
      "build/eco/hysteresis/rtl/rfu_sync.sv",
      "build/eco/hysteresis/rtl/rfu_reset_sync.sv",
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
      "build/eco/hysteresis/rtl/rfu_top_write_lanes.sv",
      "build/eco/hysteresis/tb/rfu_tb_model_pkg.sv",
      "build/eco/hysteresis/tb/rfu_tb_tree_pkg.sv",
      "build/eco/hysteresis/tb/rfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/area_vectors.hex",
      "tests/cases/union_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_eval",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=rotations",
      "+test=conflicts",
      "+test=latency",
      "+test=chain +also=hysteresis",
      "+test=backpressure",
      "+test=ring",
      "+test=resets",
      "+test=errors",
      "+test=boundary",
      "+test=candidates"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfu_eval/config.mk",
    "sdc": [
      "flow/constraints/rfu_eval.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
