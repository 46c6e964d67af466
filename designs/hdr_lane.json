{
  "top": "hdr_lane",
  "files": [
    "rtl/common/hdr_sram_ref.sv",
    "rtl/common/hdr_sram_128x64.sv",
    "rtl/common/hdr_clock_gate.sv",
    "rtl/lane/hdr_unpack.sv",
    "rtl/lane/hdr_sad.sv",
    "rtl/lane/hdr_align.sv",
    "rtl/lane/hdr_blend.sv",
    "rtl/lane/hdr_pack.sv",
    "rtl/lane/hdr_lane_ctrl.sv",
    "rtl/lane/hdr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hdr_lane_tb",
    "files": [
      "tb/hdr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=lane_workload +latency=100",
      "+case=lane_first",
      "+case=lane_long",
      "+case=lane_short",
      "+case=lane_edge_west +backpressure=30 +gaps=20 +seed=1",
      "+case=lane_edge_east +backpressure=60 +gaps=30 +seed=2",
      "+case=lane_bfp_max",
      "+case=lane_short +latency=1 +backpressure=80 +seed=3",
      "+case=lane_long +reset=1",
      "+case=lane_narrow_west +late_tile=16 +late_latency=1",
      "+case=lane_narrow_east +latency=1 +gaps=10 +backpressure=50 +reset=2 +reset_tile=3 +seed=6",
      "+case=lane_narrow_west +latency=600"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hdr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdr_lane/config.mk",
    "sdc": [
      "flow/hdr_lane/hdr_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 905
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of Hyperspectral Inversion Algorithms on FPGA: Hardware Comparison using High Level Synthesis"
    ]
  }
}
