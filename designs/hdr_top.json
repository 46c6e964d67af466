{
  "top": "hdr_top",
  "files": [
    "rtl/common/hdr_sram_ref.sv",
    "rtl/common/hdr_sram_128x64.sv",
    "rtl/common/hdr_sram_256x32.sv",
    "rtl/common/hdr_sram_256x64.sv",
    "rtl/common/hdr_clock_gate.sv",
    "rtl/common/hdr_sync.sv",
    "rtl/common/hdr_reset_sync.sv",
    "rtl/lane/hdr_unpack.sv",
    "rtl/lane/hdr_sad.sv",
    "rtl/lane/hdr_align.sv",
    "rtl/lane/hdr_blend.sv",
    "rtl/lane/hdr_pack.sv",
    "rtl/lane/hdr_lane_ctrl.sv",
    "rtl/lane/hdr_lane.sv",
    "rtl/top/hdr_fetch.sv",
    "rtl/top/hdr_read_dist.sv",
    "rtl/top/hdr_vectors.sv",
    "rtl/top/hdr_writeback.sv",
    "rtl/top/hdr_regs.sv",
    "rtl/top/hdr_cfg_cdc.sv",
    "rtl/top/hdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hdr_top_tb",
    "files": [
      "tb/hdr_top_tb_axi_memory.sv",
      "tb/hdr_top_tb_ahb.sv",
      "tb/hdr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+case=top_workload +latency=100",
      "+case=top_first",
      "+case=top_multi",
      "+case=top_edges",
      "+case=top_multi +backpressure=40 +seed=5 +error=1 +wstall=100",
      "+case=top_edges +backpressure=70 +latency=7 +seed=2",
      "+case=top_edges +reset=core +backpressure=20 +seed=3",
      "+case=top_first +reset=ahb",
      "+case=top_first +reset=start",
      "+case=top_workload +backpressure=25 +latency=300 +seed=4",
      "+case=top_first +latency=1 +backpressure=50 +seed=6",
      "+case=top_bright +wstall=100 +pace_lane=1 +pace_read=25"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hdr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "hdr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdr_top/config.mk",
    "sdc": [
      "flow/hdr_top/hdr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 3619
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of Hyperspectral Inversion Algorithms on FPGA: Hardware Comparison using High Level Synthesis"
    ]
  }
}
