{
  "top": "gemm_tile",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/gemm_clock_gate.sv",
    "rtl/gemm_lane_decode.sv",
    "rtl/gemm_lane_product.sv",
    "rtl/gemm_lane_compress.sv",
    "rtl/gemm_lane_round.sv",
    "rtl/gemm_lane_core.sv",
    "rtl/gemm_lane.sv",
    "rtl/gemm_tile_drain.sv",
    "rtl/gemm_tile.sv"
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
    "port": "rst_in_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemm_tile_tb",
    "files": [
      "tb/gemm_tb_ref_pkg.sv",
      "tb/gemm_tb_model_pkg.sv",
      "tb/gemm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tile +seed=1",
      "+test=tile +seed=2",
      "+test=tile +seed=3",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gemm_model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_tile.mk",
    "sdc": [
      "constraints/gemm_tile.sdc"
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
