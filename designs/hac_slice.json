{
  "top": "hac_slice",
  "files": [
    "rtl/hac_pkg.sv",
    "rtl/hac_tile_ram.sv",
    "rtl/hac_fp16_to_fixed.sv",
    "rtl/hac_lane_queue.sv",
    "rtl/hac_decl_queue.sv",
    "rtl/hac_tie_low.sv",
    "rtl/hac_hold_low.sv",
    "rtl/hac_merge_lane.sv",
    "rtl/hac_scoreboard.sv",
    "rtl/hac_reducer.sv",
    "rtl/hac_slice.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hac_tb",
    "files": [
      "rtl/hac_clock_gate.sv",
      "rtl/hac_config.sv",
      "rtl/hac_error_count.sv",
      "rtl/hac_input_buffer.sv",
      "rtl/hac_packer.sv",
      "rtl/hac_raster_decoder.sv",
      "rtl/hac_reset_ctrl.sv",
      "rtl/hac_result_arbiter.sv",
      "rtl/hac_sync.sv",
      "rtl/hac_texture_stage.sv",
      "rtl/hac_top.sv",
      "model/hac_model.sv",
      "tb/hac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 32,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3 +verilator+rand+reset+2",
      "+test=cfg_reset +seed=4 +verilator+rand+reset+2",
      "+test=both_reset +seed=5 +verilator+rand+reset+2",
      "+test=axi +seed=6",
      "+test=errors +seed=7",
      "+test=directed +seed=8",
      "+test=lanes +seed=11"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/specification.rst",
  "model": "model/hac_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hac_slice.sdc"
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
