// HDR merge lane

module hdr_lane #(
  parameter int SAD_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_kind,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_kind,

  input  logic [15:0]  cfg_gain,
  input  logic [15:0]  cfg_sat_level,
  input  logic [15:0]  cfg_noise_floor,
  input  logic [23:0]  cfg_ghost_threshold,
  input  logic [4:0]   cfg_ghost_slope,
  input  logic [7:0]   cfg_recursion_weight,
  input  logic [7:0]   cfg_motion_penalty,
  input  logic         cfg_exposure,
  input  logic         cfg_first_frame,

  output logic         tile_req,
  output logic         idle,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic         rst_n_q;

  // Fill side
  logic         desc_valid;
  logic         desc_buffer;
  logic [7:0]   desc_px;
  logic [7:0]   desc_py;
  logic [7:0]   desc_rox;
  logic [7:0]   desc_roy;
  logic         fill_ref_we;
  logic         fill_ref_buffer;
  logic [7:0]   fill_ref_addr;
  logic [127:0] fill_ref_wdata;
  logic         fill_raw_we;
  logic         fill_raw_buffer;
  logic [6:0]   fill_raw_addr;
  logic [63:0]  fill_raw_wdata;
  logic         fill_plane_we;
  logic         fill_plane_buffer;
  logic [6:0]   fill_plane_addr;
  logic [63:0]  fill_plane_wdata;
  logic [4:0]   luma_rows_a;
  logic [4:0]   luma_rows_b;
  logic [3:0]   raw_rows_a;
  logic [3:0]   raw_rows_b;
  logic         unpack_busy;
  logic         unpack_ready;

  // Search
  logic         job_valid;
  logic         job_take;
  logic         job_buffer;
  logic         job_block;
  logic [7:0]   job_px;
  logic [7:0]   job_py;
  logic [7:0]   job_rox;
  logic [7:0]   job_roy;
  logic         search_re;
  logic         search_buffer;
  logic [6:0]   search_addr;
  logic         search_buffer_q;
  logic [63:0]  search_rdata;
  logic         result_valid;
  logic         result_buffer;
  logic         result_block;
  logic [7:0]   result_vx;
  logic [7:0]   result_vy;
  logic [15:0]  result_sad;

  // Merge boundary
  logic         merge_start;
  logic         merge_buffer;
  logic [7:0]   merge_rox;
  logic [7:0]   merge_roy;
  logic [1:0]   vec_valid;
  logic [7:0]   vec0_x;
  logic [7:0]   vec0_y;
  logic [15:0]  vec0_sad;
  logic [7:0]   vec1_x;
  logic [7:0]   vec1_y;
  logic [15:0]  vec1_sad;
  logic         merge_done;
  logic         merge_busy;
  logic         block_entry;
  logic         block_reading;
  logic [3:0]   rows_read;
  logic         ref_read_soon;
  logic         ref_re;
  logic [7:0]   ref_addr;
  logic [127:0] ref_rdata;
  logic         raw_re;
  logic [6:0]   raw_addr;
  logic [63:0]  raw_rdata;

  // Macro ports of each buffer
  logic         ref_ce [2];
  logic         ref_we [2];
  logic [7:0]   ref_port_addr [2];
  logic [127:0] ref_port_rdata [2];
  logic         raw_ce [2];
  logic         raw_we [2];
  logic [6:0]   raw_port_addr [2];
  logic [63:0]  raw_port_rdata [2];
  logic         plane_ce [2];
  logic         plane_we [2];
  logic [6:0]   plane_port_addr [2];
  logic [63:0]  plane_port_rdata [2];

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Tie off the scan outputs; layout stitches the chains
  assign scan_out = 16'd0;

  // Link receiver and store writes
  hdr_unpack u_unpack (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_enable   (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_kind       (in_kind),
    .cfg_gain      (cfg_gain),
    .cfg_sat_level (cfg_sat_level),
    .merge_buffer  (merge_buffer),
    .block_reading (block_reading),
    .rows_read     (rows_read),
    .ref_read_soon (ref_read_soon),
    .raw_read      (raw_re),
    .desc_valid    (desc_valid),
    .desc_buffer   (desc_buffer),
    .desc_px       (desc_px),
    .desc_py       (desc_py),
    .desc_rox      (desc_rox),
    .desc_roy      (desc_roy),
    .ref_we        (fill_ref_we),
    .ref_buffer    (fill_ref_buffer),
    .ref_addr      (fill_ref_addr),
    .ref_wdata     (fill_ref_wdata),
    .raw_we        (fill_raw_we),
    .raw_buffer    (fill_raw_buffer),
    .raw_addr      (fill_raw_addr),
    .raw_wdata     (fill_raw_wdata),
    .plane_we      (fill_plane_we),
    .plane_buffer  (fill_plane_buffer),
    .plane_addr    (fill_plane_addr),
    .plane_wdata   (fill_plane_wdata),
    .luma_rows_a   (luma_rows_a),
    .luma_rows_b   (luma_rows_b),
    .raw_rows_a    (raw_rows_a),
    .raw_rows_b    (raw_rows_b),
    .busy          (unpack_busy),
    .ready         (unpack_ready)
  );

  // Block search
  hdr_sad #(
    .SAD_WIDTH (SAD_WIDTH)
  ) u_sad (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .test_enable        (scan_en),
    .cfg_motion_penalty (cfg_motion_penalty),
    .cfg_first_frame    (cfg_first_frame),
    .job_valid          (job_valid),
    .job_take           (job_take),
    .job_buffer         (job_buffer),
    .job_block          (job_block),
    .job_px             (job_px),
    .job_py             (job_py),
    .job_rox            (job_rox),
    .job_roy            (job_roy),
    .luma_rows_a        (luma_rows_a),
    .luma_rows_b        (luma_rows_b),
    .raw_rows_a         (raw_rows_a),
    .raw_rows_b         (raw_rows_b),
    .fill_we            (fill_plane_we),
    .fill_buffer        (fill_plane_buffer),
    .plane_re           (search_re),
    .plane_buffer       (search_buffer),
    .plane_addr         (search_addr),
    .plane_rdata        (search_rdata),
    .result_valid       (result_valid),
    .result_buffer      (result_buffer),
    .result_block       (result_block),
    .result_vx          (result_vx),
    .result_vy          (result_vy),
    .result_sad         (result_sad)
  );

  // Tile sequencing
  hdr_lane_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_enable   (scan_en),
    .desc_valid    (desc_valid),
    .desc_buffer   (desc_buffer),
    .desc_px       (desc_px),
    .desc_py       (desc_py),
    .desc_rox      (desc_rox),
    .desc_roy      (desc_roy),
    .unpack_busy   (unpack_busy),
    .unpack_ready  (unpack_ready),
    .fill_done     ({luma_rows_b == 5'd16, luma_rows_a == 5'd16}),
    .job_valid     (job_valid),
    .job_take      (job_take),
    .job_buffer    (job_buffer),
    .job_block     (job_block),
    .job_px        (job_px),
    .job_py        (job_py),
    .job_rox       (job_rox),
    .job_roy       (job_roy),
    .result_valid  (result_valid),
    .result_buffer (result_buffer),
    .result_block  (result_block),
    .result_vx     (result_vx),
    .result_vy     (result_vy),
    .result_sad    (result_sad),
    .merge_start   (merge_start),
    .merge_buffer  (merge_buffer),
    .merge_rox     (merge_rox),
    .merge_roy     (merge_roy),
    .vec_valid     (vec_valid),
    .vec0_x        (vec0_x),
    .vec0_y        (vec0_y),
    .vec0_sad      (vec0_sad),
    .vec1_x        (vec1_x),
    .vec1_y        (vec1_y),
    .vec1_sad      (vec1_sad),
    .merge_done    (merge_done),
    .merge_busy    (merge_busy),
    .block_entry   (block_entry),
    .tile_req      (tile_req),
    .idle          (idle)
  );

  // Merge side internal signals
  logic        merge_raw_fetch;
  logic [3:0]  merge_raw_row;
  logic [1:0]  merge_raw_group;
  logic        merge_aligned_valid;
  logic [23:0] merge_aligned_pixel;
  logic        merge_aligned_block;
  logic        merge_group_issue;
  logic        merge_group_credit;
  logic        merge_blended_valid;
  logic [23:0] merge_blended_value;

  // Warped reference read
  hdr_align u_align (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .merge_start   (merge_start),
    .merge_rox     (merge_rox),
    .merge_roy     (merge_roy),
    .vec_valid     (vec_valid),
    .vec0_x        (vec0_x),
    .vec0_y        (vec0_y),
    .vec1_x        (vec1_x),
    .vec1_y        (vec1_y),
    .group_credit  (merge_group_credit),
    .group_issue   (merge_group_issue),
    .block_entry   (block_entry),
    .block_reading (block_reading),
    .rows_read     (rows_read),
    .ref_read_soon (ref_read_soon),
    .ref_re        (ref_re),
    .ref_addr      (ref_addr),
    .ref_rdata     (ref_rdata),
    .raw_fetch     (merge_raw_fetch),
    .raw_row       (merge_raw_row),
    .raw_group     (merge_raw_group),
    .aligned_valid (merge_aligned_valid),
    .aligned_pixel (merge_aligned_pixel),
    .aligned_block (merge_aligned_block)
  );

  // Exposure-normalized blend
  hdr_blend u_blend (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .scan_en              (scan_en),
    .cfg_gain             (cfg_gain),
    .cfg_sat_level        (cfg_sat_level),
    .cfg_noise_floor      (cfg_noise_floor),
    .cfg_ghost_threshold  (cfg_ghost_threshold),
    .cfg_ghost_slope      (cfg_ghost_slope),
    .cfg_recursion_weight (cfg_recursion_weight),
    .cfg_exposure         (cfg_exposure),
    .cfg_first_frame      (cfg_first_frame),
    .vec0_sad_scaled      (vec0_sad[15:6]),
    .vec1_sad_scaled      (vec1_sad[15:6]),
    .raw_fetch            (merge_raw_fetch),
    .raw_row              (merge_raw_row),
    .raw_group            (merge_raw_group),
    .raw_re               (raw_re),
    .raw_addr             (raw_addr),
    .raw_rdata            (raw_rdata),
    .aligned_valid        (merge_aligned_valid),
    .aligned_pixel        (merge_aligned_pixel),
    .aligned_block        (merge_aligned_block),
    .blended_valid        (merge_blended_valid),
    .blended_value        (merge_blended_value)
  );

  // Block floating point packer and result link
  hdr_pack u_pack (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .merge_start     (merge_start),
    .cfg_first_frame (cfg_first_frame),
    .vec0_x          (vec0_x),
    .vec0_y          (vec0_y),
    .vec0_sad        (vec0_sad),
    .vec1_x          (vec1_x),
    .vec1_y          (vec1_y),
    .vec1_sad        (vec1_sad),
    .group_issue     (merge_group_issue),
    .group_credit    (merge_group_credit),
    .blended_valid   (merge_blended_valid),
    .blended_value   (merge_blended_value),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_kind        (out_kind),
    .merge_done      (merge_done),
    .merge_busy      (merge_busy)
  );

  // Give each buffer's port to its writer or reader: the fill writes its own
  // buffer, the merge reads the other, and a plane write goes ahead of a
  // search read of the same buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic fill_ref;
    logic fill_raw;
    logic fill_plane;

    assign fill_ref = fill_ref_we & (fill_ref_buffer == 1'(b));
    assign fill_raw = fill_raw_we & (fill_raw_buffer == 1'(b));
    assign fill_plane = fill_plane_we & (fill_plane_buffer == 1'(b));

    assign ref_ce[b] = fill_ref | (ref_re & (merge_buffer == 1'(b)));
    assign ref_we[b] = fill_ref;
    assign ref_port_addr[b] = fill_ref ? fill_ref_addr : ref_addr;

    assign raw_ce[b] = fill_raw | (raw_re & (merge_buffer == 1'(b)));
    assign raw_we[b] = fill_raw;
    assign raw_port_addr[b] = fill_raw ? fill_raw_addr : raw_addr;

    assign plane_ce[b] = fill_plane | (search_re & (search_buffer == 1'(b)));
    assign plane_we[b] = fill_plane;
    assign plane_port_addr[b] = fill_plane ? fill_plane_addr : search_addr;
  end

  // Reference store, raw tile and search plane, buffers A and B
  hdr_sram_ref u_ref_a (
    .clk   (clk),
    .ce    (ref_ce[0]),
    .we    (ref_we[0]),
    .addr  (ref_port_addr[0]),
    .wdata (fill_ref_wdata),
    .rdata (ref_port_rdata[0])
  );

  hdr_sram_ref u_ref_b (
    .clk   (clk),
    .ce    (ref_ce[1]),
    .we    (ref_we[1]),
    .addr  (ref_port_addr[1]),
    .wdata (fill_ref_wdata),
    .rdata (ref_port_rdata[1])
  );

  hdr_sram_128x64 u_raw_a (
    .clk   (clk),
    .ce    (raw_ce[0]),
    .we    (raw_we[0]),
    .addr  (raw_port_addr[0]),
    .wdata (fill_raw_wdata),
    .rdata (raw_port_rdata[0])
  );

  hdr_sram_128x64 u_raw_b (
    .clk   (clk),
    .ce    (raw_ce[1]),
    .we    (raw_we[1]),
    .addr  (raw_port_addr[1]),
    .wdata (fill_raw_wdata),
    .rdata (raw_port_rdata[1])
  );

  hdr_sram_128x64 u_plane_a (
    .clk   (clk),
    .ce    (plane_ce[0]),
    .we    (plane_we[0]),
    .addr  (plane_port_addr[0]),
    .wdata (fill_plane_wdata),
    .rdata (plane_port_rdata[0])
  );

  hdr_sram_128x64 u_plane_b (
    .clk   (clk),
    .ce    (plane_ce[1]),
    .we    (plane_we[1]),
    .addr  (plane_port_addr[1]),
    .wdata (fill_plane_wdata),
    .rdata (plane_port_rdata[1])
  );

  // Return each reader the data of its buffer
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      search_buffer_q <= 1'b0;
    end else begin
      search_buffer_q <= search_buffer;
    end
  end

  assign ref_rdata = ref_port_rdata[merge_buffer];
  assign raw_rdata = raw_port_rdata[merge_buffer];
  assign search_rdata = plane_port_rdata[search_buffer_q];

  // Arm the checks once a reset has lasted four cycles
  // A gate-level run at the top starts from random state, in which the
  // reset register can read low for a cycle or two before any reset.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_cycles <= rst_n_q ? 3'd0 : reset_cycles + 3'd1;
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a fill write never meets a merge read of its buffer, and that
  // while block 1 is merged it writes only rows that block 1 has read or never
  // reads. Block 1 reads region rows from vec1_y - merge_roy on.
  logic [5:0] write_offset;

  assign write_offset = {1'b0, fill_ref_addr[7:3]} - 6'(vec1_y - merge_roy);

  fill_apart : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !checks_armed)
    !((fill_ref_we & ref_re & (fill_ref_buffer == merge_buffer))
      | (fill_raw_we & raw_re & (fill_raw_buffer == merge_buffer))));

  fill_behind : assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || !checks_armed)
    !((fill_ref_we & block_reading & (fill_ref_buffer == merge_buffer)
       & ~write_offset[5] & ~write_offset[4] & (write_offset[3:0] >= rows_read))
      | (fill_raw_we & block_reading & (fill_raw_buffer == merge_buffer)
         & (fill_raw_addr[6:3] >= rows_read))));

endmodule
