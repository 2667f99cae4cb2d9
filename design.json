{
  "top": "gemm_engine",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/gemm_clock_gate.sv",
    "rtl/gemm_reset.sv",
    "rtl/gemm_hist_ram.sv",
    "rtl/gemm_history.sv",
    "rtl/gemm_jobs.sv",
    "rtl/gemm_command.sv",
    "rtl/gemm_control.sv",
    "rtl/gemm_feed_buffer.sv",
    "rtl/gemm_feed_accept.sv",
    "rtl/gemm_feed_a.sv",
    "rtl/gemm_feed_b.sv",
    "rtl/gemm_issue.sv",
    "rtl/gemm_out_delay.sv",
    "rtl/gemm_out_dequant.sv",
    "rtl/gemm_out_amax.sv",
    "rtl/gemm_out_cast.sv",
    "rtl/gemm_out_transpose.sv",
    "rtl/gemm_out_column.sv",
    "rtl/gemm_out_queue.sv",
    "rtl/gemm_output.sv",
    "rtl/gemm_lane_decode.sv",
    "rtl/gemm_lane_product.sv",
    "rtl/gemm_lane_compress.sv",
    "rtl/gemm_lane_round.sv",
    "rtl/gemm_lane_core.sv",
    "rtl/gemm_lane.sv",
    "rtl/gemm_tile_drain.sv",
    "rtl/gemm_tile.sv",
    "rtl/gemm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemm_engine_tb",
    "files": [
      "tb/gemm_tb_ref_pkg.sv",
      "tb/gemm_tb_model_pkg.sv",
      "tb/gemm_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=short_pairs",
      "+test=commands",
      "+test=bank_stall",
      "+test=rsp_stall",
      "+test=back_to_back",
      "+test=history",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_256x32",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_engine.mk",
    "sdc": [
      "constraints/gemm_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
