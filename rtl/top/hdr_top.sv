// Singaraja-HDR top level

module hdr_top (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 manager
  output logic [2:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   m_axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [2:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AHB-Lite subordinate
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  ahb_haddr,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [83:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [83:0]  scan_out
);

  localparam int SETTINGS_WIDTH = 294;

  // Fixed AXI fields
  assign m_axi_arid = 3'd0;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'd0;
  assign m_axi_awid = 3'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'd0;
  assign m_axi_wlast = 1'b1;

  // Tie the top's own chains low until they are stitched after synthesis
  assign scan_out[83:64] = 20'd0;

  // Assert the core reset at once and release it through the synchronizer
  logic        rst_sync_n;
  logic        bus_enable;
  logic [4:0]  core_rst_n;
  logic [3:0]  lane_rst_n;

  hdr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n),
    .rst_flop_n (bus_enable)
  );

  // One register stage to each lane and to each unit of the top, which keeps every reset tree
  // small. The synchronizer's flop itself only gates the AXI valids and readies, which must
  // fall at once. It never takes the test-mode bypass, so rst_n reaches that logic only through
  // the flop's own asynchronous reset.
  always_ff @(posedge clk) begin
    core_rst_n <= {5{rst_sync_n}};
    lane_rst_n <= {4{rst_sync_n}};
  end

  // Registers and handshakes
  logic                      start;
  logic [SETTINGS_WIDTH-1:0] reg_settings;
  logic [SETTINGS_WIDTH-1:0] core_settings;
  logic                      pending;
  logic                      busy;
  logic                      core_reset;
  logic                      done;
  logic                      error;
  logic [31:0]               cycles;
  logic [31:0]               stalls;
  logic                      frame_start;
  logic                      frame_done;
  logic                      read_error;
  logic                      write_error;
  logic [3:0]                lane_idle;

  hdr_regs #(.SETTINGS_WIDTH(SETTINGS_WIDTH)) u_regs (
    .hclk       (ahb_hclk),
    .hresetn    (ahb_hresetn),
    .scan_en    (scan_en),
    .hsel       (ahb_hsel),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .haddr      (ahb_haddr),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .irq        (irq),
    .start      (start),
    .settings   (reg_settings),
    .pending    (pending),
    .busy       (busy),
    .core_reset (core_reset),
    .done       (done),
    .error      (error),
    .cycles_in  (cycles),
    .stalls_in  (stalls)
  );

  hdr_cfg_cdc #(.SETTINGS_WIDTH(SETTINGS_WIDTH)) u_cfg_cdc (
    .hclk        (ahb_hclk),
    .hresetn     (ahb_hresetn),
    .start       (start),
    .settings_in (reg_settings),
    .pending     (pending),
    .busy        (busy),
    .core_reset  (core_reset),
    .done        (done),
    .error       (error),
    .clk         (clk),
    .rst_n       (core_rst_n[0]),
    .scan_en     (scan_en),
    .lanes_idle  (&lane_idle),
    .frame_end   (frame_done),
    .read_error  (read_error),
    .write_error (write_error),
    .rvalid      (m_axi_rvalid),
    .rready      (m_axi_rready),
    .frame_start (frame_start),
    .settings    (core_settings),
    .cycles      (cycles),
    .stalls      (stalls)
  );

  // Frame settings in the core clock
  logic [5:0]  cfg_tiles;
  logic [8:0]  cfg_rows;
  logic [33:0] cfg_raw_base;
  logic [33:0] cfg_ref_base;
  logic [33:0] cfg_out_base;
  logic [33:0] cfg_vec_in_base;
  logic [33:0] cfg_vec_out_base;
  logic [13:0] cfg_stride;
  logic [15:0] cfg_gain;
  logic [15:0] cfg_sat_level;
  logic [15:0] cfg_noise_floor;
  logic [23:0] cfg_ghost_threshold;
  logic [4:0]  cfg_ghost_slope;
  logic [7:0]  cfg_recursion_weight;
  logic [7:0]  cfg_motion_penalty;
  logic        cfg_first_frame;
  logic        cfg_exposure;

  assign {
    cfg_exposure,
    cfg_first_frame,
    cfg_motion_penalty,
    cfg_recursion_weight,
    cfg_ghost_slope,
    cfg_ghost_threshold,
    cfg_noise_floor,
    cfg_sat_level,
    cfg_gain,
    cfg_stride,
    cfg_vec_out_base,
    cfg_vec_in_base,
    cfg_out_base,
    cfg_ref_base,
    cfg_raw_base,
    cfg_rows,
    cfg_tiles
  } = core_settings;

  // Reads
  logic        vec_req_valid;
  logic [1:0]  vec_req_lane;
  logic [33:0] vec_req_addr;
  logic        vec_req_grant;
  logic [7:0]  vec_ready;
  logic        pred_req;
  logic [1:0]  pred_lane;
  logic        pred_half;
  logic [5:0]  pred_tx;
  logic        pred_ack;
  logic        pred_valid;
  logic [4:0]  pred_px_step;
  logic [7:0]  pred_py;
  logic        row_release;
  logic [1:0]  row_release_lane;
  logic        row_release_half;
  logic [3:0]  desc_room;
  logic [3:0]  desc_push;
  logic [40:0] desc_data;
  logic        trk_valid;
  logic [1:0]  trk_lane;
  logic        trk_vector;
  logic        trk_pop;
  logic        vec_load;
  logic [1:0]  vec_lane;
  logic [127:0] vec_data;
  logic        vec_free;
  logic [3:0]  tile_req;

  hdr_fetch u_fetch (
    .clk              (clk),
    .rst_n            (core_rst_n[1]),
    .bus_enable       (bus_enable),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .cfg_tiles        (cfg_tiles),
    .cfg_rows         (cfg_rows),
    .cfg_raw_base     (cfg_raw_base),
    .cfg_ref_base     (cfg_ref_base),
    .cfg_stride       (cfg_stride),
    .cfg_first_frame  (cfg_first_frame),
    .tile_req         (tile_req),
    .vec_req_valid    (vec_req_valid),
    .vec_req_lane     (vec_req_lane),
    .vec_req_addr     (vec_req_addr),
    .vec_req_grant    (vec_req_grant),
    .vec_ready        (vec_ready),
    .pred_req         (pred_req),
    .pred_lane        (pred_lane),
    .pred_half        (pred_half),
    .pred_tx          (pred_tx),
    .pred_ack         (pred_ack),
    .pred_valid       (pred_valid),
    .pred_px_step     (pred_px_step),
    .pred_py          (pred_py),
    .row_release      (row_release),
    .row_release_lane (row_release_lane),
    .row_release_half (row_release_half),
    .desc_room        (desc_room),
    .desc_push        (desc_push),
    .desc_data        (desc_data),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .trk_valid        (trk_valid),
    .trk_lane         (trk_lane),
    .trk_vector       (trk_vector),
    .trk_pop          (trk_pop)
  );

  hdr_vectors u_vectors (
    .clk              (clk),
    .rst_n            (core_rst_n[2]),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .cfg_tiles        (cfg_tiles),
    .cfg_rows         (cfg_rows),
    .cfg_vec_in_base  (cfg_vec_in_base),
    .cfg_first_frame  (cfg_first_frame),
    .vec_req_valid    (vec_req_valid),
    .vec_req_lane     (vec_req_lane),
    .vec_req_addr     (vec_req_addr),
    .vec_req_grant    (vec_req_grant),
    .vec_load         (vec_load),
    .vec_lane         (vec_lane),
    .vec_data         (vec_data),
    .vec_free         (vec_free),
    .vec_ready        (vec_ready),
    .pred_req         (pred_req),
    .pred_lane        (pred_lane),
    .pred_half        (pred_half),
    .pred_tx          (pred_tx),
    .pred_ack         (pred_ack),
    .pred_valid       (pred_valid),
    .pred_px_step     (pred_px_step),
    .pred_py          (pred_py),
    .row_release      (row_release),
    .row_release_lane (row_release_lane),
    .row_release_half (row_release_half)
  );

  // Fill links
  logic [3:0]   in_valid;
  logic [3:0]   in_ready;
  logic [511:0] in_data;
  logic [7:0]   in_kind;

  hdr_read_dist u_read_dist (
    .clk          (clk),
    .rst_n        (core_rst_n[3]),
    .bus_enable   (bus_enable),
    .scan_en      (scan_en),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .trk_valid    (trk_valid),
    .trk_lane     (trk_lane),
    .trk_vector   (trk_vector),
    .trk_pop      (trk_pop),
    .desc_push    (desc_push),
    .desc_data    (desc_data),
    .desc_room    (desc_room),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_kind      (in_kind),
    .vec_load     (vec_load),
    .vec_lane     (vec_lane),
    .vec_data     (vec_data),
    .vec_free     (vec_free),
    .read_error   (read_error)
  );

  // Result links
  logic [3:0]   out_valid;
  logic [3:0]   out_ready;
  logic [511:0] out_data;
  logic [3:0]   out_kind;

  hdr_writeback u_writeback (
    .clk              (clk),
    .rst_n            (core_rst_n[4]),
    .bus_enable       (bus_enable),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .cfg_tiles        (cfg_tiles),
    .cfg_rows         (cfg_rows),
    .cfg_out_base     (cfg_out_base),
    .cfg_vec_out_base (cfg_vec_out_base),
    .cfg_stride       (cfg_stride),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_kind         (out_kind),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bresp      (m_axi_bresp),
    .frame_done       (frame_done),
    .write_error      (write_error)
  );

  // Lanes, west to east
  hdr_lane u_lane0 (
    .clk                  (clk),
    .rst_n                (lane_rst_n[0]),
    .in_valid             (in_valid[0]),
    .in_ready             (in_ready[0]),
    .in_data              (in_data[127:0]),
    .in_kind              (in_kind[1:0]),
    .out_valid            (out_valid[0]),
    .out_ready            (out_ready[0]),
    .out_data             (out_data[127:0]),
    .out_kind             (out_kind[0]),
    .cfg_gain             (cfg_gain),
    .cfg_sat_level        (cfg_sat_level),
    .cfg_noise_floor      (cfg_noise_floor),
    .cfg_ghost_threshold  (cfg_ghost_threshold),
    .cfg_ghost_slope      (cfg_ghost_slope),
    .cfg_recursion_weight (cfg_recursion_weight),
    .cfg_motion_penalty   (cfg_motion_penalty),
    .cfg_exposure         (cfg_exposure),
    .cfg_first_frame      (cfg_first_frame),
    .tile_req             (tile_req[0]),
    .idle                 (lane_idle[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[15:0]),
    .scan_out             (scan_out[15:0])
  );

  hdr_lane u_lane1 (
    .clk                  (clk),
    .rst_n                (lane_rst_n[1]),
    .in_valid             (in_valid[1]),
    .in_ready             (in_ready[1]),
    .in_data              (in_data[255:128]),
    .in_kind              (in_kind[3:2]),
    .out_valid            (out_valid[1]),
    .out_ready            (out_ready[1]),
    .out_data             (out_data[255:128]),
    .out_kind             (out_kind[1]),
    .cfg_gain             (cfg_gain),
    .cfg_sat_level        (cfg_sat_level),
    .cfg_noise_floor      (cfg_noise_floor),
    .cfg_ghost_threshold  (cfg_ghost_threshold),
    .cfg_ghost_slope      (cfg_ghost_slope),
    .cfg_recursion_weight (cfg_recursion_weight),
    .cfg_motion_penalty   (cfg_motion_penalty),
    .cfg_exposure         (cfg_exposure),
    .cfg_first_frame      (cfg_first_frame),
    .tile_req             (tile_req[1]),
    .idle                 (lane_idle[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[31:16]),
    .scan_out             (scan_out[31:16])
  );

  hdr_lane u_lane2 (
    .clk                  (clk),
    .rst_n                (lane_rst_n[2]),
    .in_valid             (in_valid[2]),
    .in_ready             (in_ready[2]),
    .in_data              (in_data[383:256]),
    .in_kind              (in_kind[5:4]),
    .out_valid            (out_valid[2]),
    .out_ready            (out_ready[2]),
    .out_data             (out_data[383:256]),
    .out_kind             (out_kind[2]),
    .cfg_gain             (cfg_gain),
    .cfg_sat_level        (cfg_sat_level),
    .cfg_noise_floor      (cfg_noise_floor),
    .cfg_ghost_threshold  (cfg_ghost_threshold),
    .cfg_ghost_slope      (cfg_ghost_slope),
    .cfg_recursion_weight (cfg_recursion_weight),
    .cfg_motion_penalty   (cfg_motion_penalty),
    .cfg_exposure         (cfg_exposure),
    .cfg_first_frame      (cfg_first_frame),
    .tile_req             (tile_req[2]),
    .idle                 (lane_idle[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[47:32]),
    .scan_out             (scan_out[47:32])
  );

  hdr_lane u_lane3 (
    .clk                  (clk),
    .rst_n                (lane_rst_n[3]),
    .in_valid             (in_valid[3]),
    .in_ready             (in_ready[3]),
    .in_data              (in_data[511:384]),
    .in_kind              (in_kind[7:6]),
    .out_valid            (out_valid[3]),
    .out_ready            (out_ready[3]),
    .out_data             (out_data[511:384]),
    .out_kind             (out_kind[3]),
    .cfg_gain             (cfg_gain),
    .cfg_sat_level        (cfg_sat_level),
    .cfg_noise_floor      (cfg_noise_floor),
    .cfg_ghost_threshold  (cfg_ghost_threshold),
    .cfg_ghost_slope      (cfg_ghost_slope),
    .cfg_recursion_weight (cfg_recursion_weight),
    .cfg_motion_penalty   (cfg_motion_penalty),
    .cfg_exposure         (cfg_exposure),
    .cfg_first_frame      (cfg_first_frame),
    .tile_req             (tile_req[3]),
    .idle                 (lane_idle[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[63:48]),
    .scan_out             (scan_out[63:48])
  );

endmodule
