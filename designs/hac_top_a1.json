{
  "top": "hac_top",
  "files": [
    "build/a1/src/rtl/hac_pkg.sv",
    "build/a1/src/rtl/hac_clock_gate.sv",
    "build/a1/src/rtl/hac_config.sv",
    "build/a1/src/rtl/hac_decl_queue.sv",
    "build/a1/src/rtl/hac_error_count.sv",
    "build/a1/src/rtl/hac_fp16_to_fixed.sv",
    "build/a1/src/rtl/hac_input_buffer.sv",
    "build/a1/src/rtl/hac_lane_queue.sv",
    "build/a1/src/rtl/hac_hold_low.sv",
    "build/a1/src/rtl/hac_merge_lane.sv",
    "build/a1/src/rtl/hac_packer.sv",
    "build/a1/src/rtl/hac_raster_decoder.sv",
    "build/a1/src/rtl/hac_reducer.sv",
    "build/a1/src/rtl/hac_reset_ctrl.sv",
    "build/a1/src/rtl/hac_result_arbiter.sv",
    "build/a1/src/rtl/hac_scoreboard.sv",
    "build/a1/src/rtl/hac_slice.sv",
    "build/a1/src/rtl/hac_sync.sv",
    "build/a1/src/rtl/hac_texture_stage.sv",
    "build/a1/src/rtl/hac_tile_ram.sv",
    "build/a1/src/rtl/hac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hac_tb",
    "files": [
      "build/a1/src/model/hac_model.sv",
      "build/a1/src/tb/hac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 35,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3 +verilator+rand+reset+2",
      "+test=cfg_reset +seed=4 +verilator+rand+reset+2",
      "+test=both_reset +seed=5 +verilator+rand+reset+2",
      "+test=axi +seed=6",
      "+test=errors +seed=7",
      "+test=directed +seed=8",
      "+test=stress +seed=9",
      "+test=raster +seed=10",
      "+test=lanes +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/a1/src/model/hac_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "hac_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hac_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
