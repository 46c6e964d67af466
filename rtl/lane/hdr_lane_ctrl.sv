// Lane tile sequencing

module hdr_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        desc_valid,
  input  logic        desc_buffer,
  input  logic [7:0]  desc_px,
  input  logic [7:0]  desc_py,
  input  logic [7:0]  desc_rox,
  input  logic [7:0]  desc_roy,
  input  logic        unpack_busy,
  input  logic        unpack_ready,
  input  logic [1:0]  fill_done,

  output logic        job_valid,
  input  logic        job_take,
  output logic        job_buffer,
  output logic        job_block,
  output logic [7:0]  job_px,
  output logic [7:0]  job_py,
  output logic [7:0]  job_rox,
  output logic [7:0]  job_roy,

  input  logic        result_valid,
  input  logic        result_buffer,
  input  logic        result_block,
  input  logic [7:0]  result_vx,
  input  logic [7:0]  result_vy,
  input  logic [15:0] result_sad,

  output logic        merge_start,
  output logic        merge_buffer,
  output logic [7:0]  merge_rox,
  output logic [7:0]  merge_roy,
  output logic [1:0]  vec_valid,
  output logic [7:0]  vec0_x,
  output logic [7:0]  vec0_y,
  output logic [15:0] vec0_sad,
  output logic [7:0]  vec1_x,
  output logic [7:0]  vec1_y,
  output logic [15:0] vec1_sad,
  input  logic        merge_done,
  input  logic        merge_busy,
  input  logic        block_entry,

  output logic        tile_req,
  output logic        idle
);

  logic [1:0]  held;
  logic [1:0]  searching [2];
  logic [1:0]  known [2];
  logic        search_buffer;
  logic        search_block;
  logic        merging;
  logic        merge_ready;
  logic [1:0]  requests;
  logic        release_tile;
  logic        merge_end;
  logic        merge_ending;
  logic        released;
  logic [1:0]  held_next;
  logic        merging_next;

  logic [7:0]  tile_px [2];
  logic [7:0]  tile_py [2];
  logic [7:0]  tile_rox [2];
  logic [7:0]  tile_roy [2];
  logic [7:0]  vector_x [2][2];
  logic [7:0]  vector_y [2][2];
  logic [15:0] vector_sad [2][2];

  // Hold the descriptor fields of each buffer
  for (genvar b = 0; b < 2; b++) begin : g_tile
    logic tile_clk;

    hdr_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      ((desc_valid & (desc_buffer == 1'(b))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (tile_clk)
    );

    logic [31:0] fields;

    always_ff @(posedge tile_clk) begin
      if (!rst_n) begin
        fields <= 32'd0;
      end else begin
        fields <= {desc_roy, desc_rox, desc_py, desc_px};
      end
    end

    assign tile_px[b] = fields[7:0];
    assign tile_py[b] = fields[15:8];
    assign tile_rox[b] = fields[23:16];
    assign tile_roy[b] = fields[31:24];

    // Hold the block vectors of each buffer
    for (genvar k = 0; k < 2; k++) begin : g_block
      logic vector_clk;

      hdr_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      ((result_valid & (result_buffer == 1'(b)) & (result_block == 1'(k))) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (vector_clk)
      );

      logic [31:0] vector;

      always_ff @(posedge vector_clk) begin
        if (!rst_n) begin
          vector <= 32'd0;
        end else begin
          vector <= {result_sad, result_vy, result_vx};
        end
      end

      assign vector_x[b][k] = vector[7:0];
      assign vector_y[b][k] = vector[15:8];
      assign vector_sad[b][k] = vector[31:16];
    end
  end

  // Offer search jobs in order, block 0 then block 1 of each tile, and none
  // in a buffer whose previous tile is still merged
  assign job_valid = held[search_buffer] & ~searching[search_buffer][search_block]
                     & ~(released & (search_buffer == merge_buffer));
  assign job_buffer = search_buffer;
  assign job_block = search_block;
  assign job_px = tile_px[search_buffer];
  assign job_py = tile_py[search_buffer];
  assign job_rox = tile_rox[search_buffer];
  assign job_roy = tile_roy[search_buffer];

  // Merge a tile once its fill is complete and its block 0 vector is known,
  // taking a result of this cycle. A search can end before the last region
  // rows arrive when the link runs slow, and the fill's writes would then take
  // the merge's reads of the same reference buffer.
  assign merge_ready = ~merging & held[merge_buffer] & fill_done[merge_buffer]
                       & (known[merge_buffer][0]
                          | (result_valid & (result_buffer == merge_buffer) & ~result_block));

  // Release the merging tile's buffer once block 1 of its merge starts, when
  // both searches and block 0 no longer need it; the fill of the next tile
  // then follows the merge row by row. End the merge a cycle after its vector
  // record moves, because the record's handshake comes late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_tile <= 1'b0;
      merge_end <= 1'b0;
    end else begin
      release_tile <= merging & block_entry;
      merge_end <= merging & merge_done;
    end
  end

  // Track each buffer's tile through search and merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'b00;
      searching[0] <= 2'b00;
      searching[1] <= 2'b00;
      known[0] <= 2'b00;
      known[1] <= 2'b00;
      search_buffer <= 1'b0;
      search_block <= 1'b0;
      merging <= 1'b0;
      merge_start <= 1'b0;
      merge_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (desc_valid & (desc_buffer == 1'(b))) begin
          held[b] <= 1'b1;
        end else if (release_tile & (merge_buffer == 1'(b))) begin
          held[b] <= 1'b0;
          searching[b] <= 2'b00;
          known[b] <= 2'b00;
        end
        for (int k = 0; k < 2; k++) begin
          if (job_take & (search_buffer == 1'(b)) & (search_block == 1'(k))) begin
            searching[b][k] <= 1'b1;
          end
          if (result_valid & (result_buffer == 1'(b)) & (result_block == 1'(k))) begin
            known[b][k] <= 1'b1;
          end
        end
      end

      if (job_take) begin
        search_block <= ~search_block;
        if (search_block) begin
          search_buffer <= ~search_buffer;
        end
      end

      merge_start <= merge_ready;
      if (merge_ready) begin
        merging <= 1'b1;
      end else if (merge_end) begin
        merging <= 1'b0;
        merge_buffer <= ~merge_buffer;
      end
    end
  end

  // Copy the merging tile's region origin at its release, because the next
  // tile's descriptor overwrites that buffer's fields while block 1 is still
  // merged. Its vectors stay, because the next search of the buffer waits for
  // the merge to end.
  logic        copy_clk;
  logic [7:0]  copy_rox;
  logic [7:0]  copy_roy;

  hdr_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (release_tile | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy_rox <= 8'd0;
      copy_roy <= 8'd0;
    end else begin
      copy_rox <= tile_rox[merge_buffer];
      copy_roy <= tile_roy[merge_buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (release_tile) begin
      released <= 1'b1;
    end else if (merge_end) begin
      released <= 1'b0;
    end
  end

  // Show the merging tile to the merge side
  assign merge_rox = released ? copy_rox : tile_rox[merge_buffer];
  assign merge_roy = released ? copy_roy : tile_roy[merge_buffer];
  assign vec_valid = (known[merge_buffer] | {2{released}}) & {2{merging}};
  assign vec0_x = vector_x[merge_buffer][0];
  assign vec0_y = vector_y[merge_buffer][0];
  assign vec0_sad = vector_sad[merge_buffer][0];
  assign vec1_x = vector_x[merge_buffer][1];
  assign vec1_y = vector_y[merge_buffer][1];
  assign vec1_sad = vector_sad[merge_buffer][1];

  // Request one tile a buffer: two after reset, then one at each release,
  // spaced by a low cycle. The first waits until the unpacker has its clip
  // level.
  logic request_now;

  assign request_now = ~tile_req & unpack_ready & ((requests != 2'd0) | release_tile);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests <= 2'd2;
      tile_req <= 1'b0;
    end else begin
      tile_req <= request_now;
      requests <= requests + {1'b0, release_tile} - {1'b0, request_now};
    end
  end

  // Derive idle from the state after this edge, so that it follows a
  // descriptor or a vector record in the next cycle
  assign merge_ending = merging & (merge_done | merge_end);
  assign held_next = (held | ({desc_buffer, ~desc_buffer} & {2{desc_valid}}))
                     & ~({merge_buffer, ~merge_buffer} & {2{release_tile}});
  assign merging_next = merge_ready | (merging & ~merge_ending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (held_next == 2'b00) & ~merging_next & ~(merge_busy & ~merge_done) & ~unpack_busy;
    end
  end

endmodule
