// Result write-back

module hdr_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_enable,
  input  logic         scan_en,

  // Frame settings
  input  logic         frame_start,
  input  logic [5:0]   cfg_tiles,
  input  logic [8:0]   cfg_rows,
  input  logic [33:0]  cfg_out_base,
  input  logic [33:0]  cfg_vec_out_base,
  input  logic [13:0]  cfg_stride,

  // Result links
  input  logic [3:0]   out_valid,
  output logic [3:0]   out_ready,
  input  logic [511:0] out_data,
  input  logic [3:0]   out_kind,

  // Write channels
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  output logic         frame_done,
  output logic         write_error
);

  // Per-lane state
  logic [6:0]   word_count [4];
  logic [5:0]   tile_x [4];
  logic [8:0]   tile_y [4];
  logic [3:0]   row_last;
  logic [3:0]   lane_done;
  logic [3:0]   vjob_pending;
  logic [8:0]   vjob_ty [4];
  logic [2:0]   vjob_index [4];
  logic [2:0]   vjob_slot [4];
  logic [3:0]   vjob_last;
  logic [33:0]  tile_base [4];
  logic [33:0]  row_addr [4];
  logic [127:0] hold [4];
  logic [3:0]   ready_q;
  logic [3:0]   offered;
  logic         frame_active;

  // Frame start sequence
  logic         init_active;
  logic [1:0]   init_lane;
  logic [7:0]   init_column;
  logic [17:0]  wrap_delta;

  // Beat assembly
  logic         job_active;
  logic         job_vector;
  logic [1:0]   job_lane;
  logic [2:0]   job_phase;
  logic [3:0]   job_row;
  logic         aw_valid;
  logic         w_valid;
  logic [33:0]  aw_addr;
  logic [127:0] w_quarter [4];
  logic [7:0]   w_strobe;
  logic [7:0]   b_outstanding;

  // Staging port command for the next cycle
  logic         stage_ce_low;
  logic         stage_ce_high;
  logic         stage_we;
  logic [7:0]   stage_addr;
  logic         stage_record_high;

  logic [5:0]   last_tx;
  logic [8:0]   last_ty;

  assign last_tx = cfg_tiles - 6'd1;
  assign last_ty = cfg_rows - 9'd1;

  // Word kinds in the order of the result link
  logic [3:0]   is_block0;
  logic [3:0]   is_second;
  logic [3:0]   is_third;
  logic [3:0]   is_record;
  logic [3:0]   transfer;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      is_block0[i] = word_count[i][6:5] == 2'b00;
      is_second[i] = word_count[i][6:5] == 2'b01 && !word_count[i][0];
      is_third[i] = word_count[i][6:5] == 2'b01 && word_count[i][0];
      is_record[i] = word_count[i][6];
      transfer[i] = ready_q[i];
    end
  end

  assign out_ready = ready_q;

  // Register each lane's valid before the grant, because the lanes' valids cross the spine.
  // A lane keeps out_valid until its word moves, so a word offered and not taken in the last
  // cycle is still there, and a granted lane always transfers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= 4'd0;
    end else begin
      offered <= out_valid & ~ready_q;
    end
  end

  // One word a cycle reaches the write-back, from the lane granted the cycle before
  logic [1:0]   word_lane;
  logic [127:0] word_bus;

  always_comb begin
    word_lane = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (ready_q[i]) begin
        word_lane = 2'(i);
      end
    end
  end

  assign word_bus = out_data[128 * word_lane +: 128] & {128{rst_n}};

  // Grant the port, the staging macros and the assembler for the next cycle
  logic         engine_free;
  logic         read_next;
  logic [2:0]   port_busy;
  logic [3:0]   lane_candidate;
  logic [3:0]   vjob_candidate;
  logic [1:0]   rr_last;
  logic [3:0]   pick;
  logic [1:0]   pick_lane;
  logic         pick_found;
  logic [1:0]   vjob_pick;
  logic         vjob_grant;
  logic         lane_grant;
  logic         third_grant;

  assign engine_free = !job_active && !aw_valid && !w_valid && b_outstanding != 8'hFF && !init_active;
  assign read_next = port_busy[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_candidate[i] = offered[i] && !ready_q[i] && !init_active
                          && (is_second[i]
                              || (is_third[i] && engine_free)
                              || (is_block0[i] && !read_next)
                              || (is_record[i] && !vjob_pending[i] && !read_next));
      vjob_candidate[i] = vjob_pending[i] && engine_free;
    end

    // Pick lanes round robin, one-hot
    pick = 4'd0;
    pick_lane = rr_last;
    pick_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_found && lane_candidate[2'(rr_last + step[1:0])]) begin
        pick[2'(rr_last + step[1:0])] = 1'b1;
        pick_lane = 2'(rr_last + step[1:0]);
        pick_found = 1'b1;
      end
    end

    vjob_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (vjob_candidate[i]) begin
        vjob_pick = 2'(i);
      end
    end
  end

  assign vjob_grant = |vjob_candidate;
  assign lane_grant = pick_found && !vjob_grant;
  assign third_grant = lane_grant && |(pick & is_third);

  // Vector beat address, and the next tile row of a lane
  logic [33:0]  vector_addr;
  logic [33:0]  job_sum;

  assign vector_addr = cfg_vec_out_base + {20'd0, vjob_ty[job_lane], job_lane, vjob_index[job_lane]};
  assign job_sum = aw_addr + {20'd0, cfg_stride};

  // Add up the next tile, the next tile row or a lane's first tile. The operands of a record
  // transfer are registered first, the sum a cycle later, and the lane's banks take it a cycle
  // after that, long before the lane's next tile row is written.
  logic         change_request;
  logic [1:0]   change_lane;
  logic [33:0]  change_base;
  logic [17:0]  change_step;
  logic         change_valid;
  logic [1:0]   change_target;
  logic [33:0]  change_value;
  logic [33:0]  change_sum;

  assign change_sum = change_base + {16'd0, change_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_request <= 1'b0;
      change_lane <= 2'd0;
      change_base <= 34'd0;
      change_step <= 18'd0;
      change_valid <= 1'b0;
      change_target <= 2'd0;
      change_value <= 34'd0;
    end else begin
      change_request <= init_active || |(transfer & is_record);
      change_lane <= init_active ? init_lane : word_lane;
      if (init_active) begin
        change_base <= cfg_out_base;
        change_step <= {10'd0, init_column};
      end else begin
        change_base <= tile_base[word_lane];
        change_step <= row_last[word_lane] ? wrap_delta : 18'd1;
      end
      change_valid <= change_request;
      change_target <= change_lane;
      change_value <= change_sum;
    end
  end

  // Address banks
  logic [3:0]   base_load;
  logic [3:0]   row_step;
  logic [3:0]   row_load;
  logic [3:0]   base_clk;
  logic [3:0]   row_clk;
  logic [3:0]   hold_clk;
  logic [33:0]  base_bus;
  logic [33:0]  step_bus;

  assign base_bus = change_value & {34{rst_n}};
  assign step_bus = job_sum & {34{rst_n}};

  // A lane's row step and its tile change never fall in one cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      base_load[i] = change_valid && change_target == 2'(i);
      row_step[i] = job_active && !job_vector && job_phase == 3'd2 && job_row != 4'd15 && job_lane == 2'(i);
      row_load[i] = base_load[i] || row_step[i];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane_bank
    hdr_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (base_clk[i])
    );

    hdr_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    hdr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      ((transfer[i] && is_second[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[i])
    );

    logic [33:0]  base_q;
    logic [33:0]  row_q;
    logic [127:0] hold_q;

    always_ff @(posedge base_clk[i]) begin
      base_q <= base_bus;
    end

    always_ff @(posedge row_clk[i]) begin
      row_q <= row_step[i] ? step_bus : base_bus;
    end

    // Hold block 1's first word for the second
    always_ff @(posedge hold_clk[i]) begin
      hold_q <= word_bus;
    end

    assign tile_base[i] = base_q;
    assign row_addr[i] = row_q;
    assign hold[i] = hold_q;
  end

  // Count lane words and tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        word_count[i] <= 7'd0;
        tile_x[i] <= 6'd0;
        tile_y[i] <= 9'd0;
        vjob_ty[i] <= 9'd0;
        vjob_index[i] <= 3'd0;
        vjob_slot[i] <= 3'd0;
      end
      ready_q <= 4'd0;
      row_last <= 4'd0;
      vjob_pending <= 4'd0;
      vjob_last <= 4'd0;
      lane_done <= 4'd0;
      rr_last <= 2'd3;
    end else if (frame_start) begin
      for (int i = 0; i < 4; i++) begin
        word_count[i] <= 7'd0;
        tile_x[i] <= 6'd0;
        tile_y[i] <= 9'd0;
      end
      ready_q <= 4'd0;
      row_last <= {4{last_tx == 6'd0}};
      vjob_pending <= 4'd0;
      vjob_last <= 4'd0;
      lane_done <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ready_q[i] <= lane_grant && pick[i];
        if (transfer[i]) begin
          if (is_record[i]) begin
            word_count[i] <= 7'd0;

            // Queue a vector beat after eight tiles or at the row end
            if (tile_x[i][2:0] == 3'd7 || row_last[i]) begin
              vjob_pending[i] <= 1'b1;
              vjob_ty[i] <= tile_y[i];
              vjob_index[i] <= tile_x[i][5:3];
              vjob_slot[i] <= tile_x[i][2:0];
              vjob_last[i] <= row_last[i] && tile_y[i] == last_ty;
            end
            if (row_last[i]) begin
              tile_x[i] <= 6'd0;
              tile_y[i] <= tile_y[i] + 9'd1;
              row_last[i] <= last_tx == 6'd0;
            end else begin
              tile_x[i] <= tile_x[i] + 6'd1;
              row_last[i] <= tile_x[i] + 6'd1 == last_tx;
            end
          end else begin
            word_count[i] <= word_count[i] + 7'd1;
          end
        end
      end
      if (job_active && job_vector && job_phase == 3'd4) begin
        vjob_pending[job_lane] <= 1'b0;
        if (vjob_last[job_lane]) begin
          lane_done[job_lane] <= 1'b1;
        end
      end
      if (lane_grant) begin
        rr_last <= pick_lane;
      end
    end
  end

  // Cycles in which a job reads the staging macros, bit k for k + 1 cycles from now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= 3'd0;
    end else if (vjob_grant) begin
      port_busy <= 3'b111;
    end else if (third_grant) begin
      port_busy <= 3'b001;
    end else begin
      port_busy <= {1'b0, port_busy[2:1]};
    end
  end

  // Staging command and job sequence, each lane's own command chosen by the one-hot pick
  logic [3:0]   lane_ce_low;
  logic [3:0]   lane_ce_high;
  logic [3:0]   lane_we;
  logic [7:0]   lane_addr [4];
  logic         pick_ce_low;
  logic         pick_ce_high;
  logic         pick_we;
  logic         pick_record_high;
  logic [7:0]   pick_addr;
  logic [3:0]   pick_row;

  always_comb begin
    pick_ce_low = 1'b0;
    pick_ce_high = 1'b0;
    pick_we = 1'b0;
    pick_record_high = 1'b0;
    pick_addr = 8'd0;
    pick_row = 4'd0;
    for (int i = 0; i < 4; i++) begin
      lane_we[i] = is_block0[i] || is_record[i];
      lane_ce_low[i] = is_third[i] || is_block0[i] || (is_record[i] && !tile_x[i][0]);
      lane_ce_high[i] = is_third[i] || is_block0[i] || (is_record[i] && tile_x[i][0]);
      if (is_record[i]) begin
        lane_addr[i] = {2'(i), 4'b1000, tile_x[i][2:1]};
      end else if (is_third[i]) begin
        lane_addr[i] = {2'(i), 1'b0, word_count[i][4:1], 1'b0};
      end else begin
        lane_addr[i] = {2'(i), 1'b0, word_count[i][4:0]};
      end
      if (pick[i]) begin
        pick_ce_low = pick_ce_low | lane_ce_low[i];
        pick_ce_high = pick_ce_high | lane_ce_high[i];
        pick_we = pick_we | lane_we[i];
        pick_record_high = pick_record_high | (is_record[i] && tile_x[i][0]);
        pick_addr = pick_addr | lane_addr[i];
        pick_row = pick_row | word_count[i][4:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ce_low <= 1'b0;
      stage_ce_high <= 1'b0;
      stage_we <= 1'b0;
      stage_addr <= 8'd0;
      stage_record_high <= 1'b0;
      job_active <= 1'b0;
      job_vector <= 1'b0;
      job_lane <= 2'd0;
      job_phase <= 3'd0;
      job_row <= 4'd0;
    end else begin
      stage_ce_low <= 1'b0;
      stage_ce_high <= 1'b0;
      stage_we <= 1'b0;
      stage_record_high <= 1'b0;
      if (vjob_grant) begin
        job_active <= 1'b1;
        job_vector <= 1'b1;
        job_lane <= vjob_pick;
        job_phase <= 3'd0;
        stage_ce_low <= 1'b1;
        stage_ce_high <= 1'b1;
        stage_addr <= {vjob_pick, 6'b100000};
      end else if (third_grant) begin
        job_active <= 1'b1;
        job_vector <= 1'b0;
        job_lane <= pick_lane;
        job_phase <= 3'd0;
        job_row <= pick_row;
        stage_ce_low <= 1'b1;
        stage_ce_high <= 1'b1;
        stage_addr <= pick_addr;
      end else begin
        if (job_active) begin
          job_phase <= job_phase + 3'd1;
          if (job_vector ? job_phase == 3'd4 : job_phase == 3'd2) begin
            job_active <= 1'b0;
          end
        end
        if (read_next) begin
          stage_ce_low <= 1'b1;
          stage_ce_high <= 1'b1;
          if (job_vector) begin
            stage_addr <= {job_lane, 4'b1000, job_phase[1:0] + 2'd1};
          end else begin
            stage_addr <= {job_lane, 1'b0, job_row, 1'b1};
          end
        end else if (lane_grant && pick_we) begin
          stage_ce_low <= pick_ce_low;
          stage_ce_high <= pick_ce_high;
          stage_we <= 1'b1;
          stage_addr <= pick_addr;
          stage_record_high <= pick_record_high;
        end
      end
    end
  end

  // Staging macros, each lane in its own quarter of both
  logic [63:0]  stage_rdata_low;
  logic [63:0]  stage_rdata_high;
  logic [127:0] stage_bus;

  hdr_sram_256x64 u_stage_low (
    .clk   (clk),
    .ce    (stage_ce_low),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (word_bus[63:0]),
    .rdata (stage_rdata_low)
  );

  hdr_sram_256x64 u_stage_high (
    .clk   (clk),
    .ce    (stage_ce_high),
    .we    (stage_we),
    .addr  (stage_addr),
    .wdata (stage_record_high ? word_bus[63:0] : word_bus[127:64]),
    .rdata (stage_rdata_high)
  );

  assign stage_bus = {stage_rdata_high, stage_rdata_low} & {128{rst_n}};

  // Assemble the W beat a quarter at a time
  // The hold registers load from the masked word bus, so they are zero after the first reset edge,
  // and quarter 2 takes that zero on the next.
  logic [3:0]   quarter_load;
  logic [3:0]   quarter_clk;
  logic [127:0] quarter_bus [4];

  always_comb begin
    quarter_load[0] = job_active && job_phase == 3'd1;
    quarter_load[1] = job_active && job_phase == 3'd2;
    quarter_load[2] = job_active && (job_vector ? job_phase == 3'd3 : job_phase == 3'd0);
    quarter_load[3] = job_active && (job_vector ? job_phase == 3'd4 : job_phase == 3'd0);
    quarter_bus[0] = stage_bus;
    quarter_bus[1] = stage_bus;
    quarter_bus[2] = job_vector ? stage_bus : hold[job_lane];
    quarter_bus[3] = job_vector ? stage_bus : word_bus;
  end

  for (genvar i = 0; i < 4; i++) begin : g_quarter
    hdr_clock_gate u_quarter_gate (
      .clk         (clk),
      .enable      (quarter_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk[i])
    );

    logic [127:0] quarter_q;

    always_ff @(posedge quarter_clk[i]) begin
      quarter_q <= quarter_bus[i];
    end

    assign w_quarter[i] = quarter_q;
  end

  // Write channels
  logic         aw_fire;
  logic         w_fire;
  logic         b_fire;
  logic         beat_ready;

  assign m_axi_awvalid = aw_valid && bus_enable;
  assign m_axi_awaddr = {aw_addr, 6'd0};
  assign m_axi_wvalid = w_valid && bus_enable;
  assign m_axi_wdata = {w_quarter[3], w_quarter[2], w_quarter[1], w_quarter[0]};
  assign m_axi_bready = bus_enable;
  assign aw_fire = m_axi_awvalid && m_axi_awready;
  assign w_fire = m_axi_wvalid && m_axi_wready;
  assign b_fire = m_axi_bvalid && m_axi_bready;
  assign beat_ready = job_active && (job_vector ? job_phase == 3'd4 : job_phase == 3'd2);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      m_axi_wstrb[8 * i +: 8] = {8{w_strobe[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      aw_addr <= 34'd0;
      w_strobe <= 8'd0;
      b_outstanding <= 8'd0;
      write_error <= 1'b0;
    end else begin
      if (job_active && job_phase == 3'd0) begin
        aw_addr <= job_vector ? vector_addr : row_addr[job_lane];
      end
      if (beat_ready) begin
        aw_valid <= 1'b1;
        w_valid <= 1'b1;
        for (int i = 0; i < 8; i++) begin
          w_strobe[i] <= !job_vector || 3'(i) <= vjob_slot[job_lane];
        end
      end else begin
        if (aw_fire) begin
          aw_valid <= 1'b0;
        end
        if (w_fire) begin
          w_valid <= 1'b0;
        end
      end
      if (beat_ready && !b_fire) begin
        b_outstanding <= b_outstanding + 8'd1;
      end else if (b_fire && !beat_ready) begin
        b_outstanding <= b_outstanding - 8'd1;
      end
      write_error <= b_fire && m_axi_bresp != 2'b00;
    end
  end

  // Start and end the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_lane <= 2'd0;
      init_column <= 8'd0;
      wrap_delta <= 18'd0;
      frame_active <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      if (frame_start) begin
        init_active <= 1'b1;
        init_lane <= 2'd0;
        init_column <= 8'd0;
        frame_active <= 1'b1;

        // Step from the last tile of a tile row to the first tile of the next
        wrap_delta <= {cfg_stride, 4'd0} - {12'd0, last_tx};
      end else if (init_active) begin
        init_lane <= init_lane + 2'd1;
        init_column <= init_column + {2'b00, cfg_tiles};
        if (init_lane == 2'd3) begin
          init_active <= 1'b0;
        end
      end
      if (frame_active && !frame_start && &lane_done && !job_active && !aw_valid && !w_valid
          && b_outstanding == 8'd0) begin
        frame_active <= 1'b0;
        frame_done <= 1'b1;
      end
    end
  end

  // Check that a granted lane holds a word, and that its kind agrees with the word order
  for (genvar i = 0; i < 4; i++) begin : g_kind_check
    link_valid: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      ready_q[i] |-> out_valid[i]
    );

    link_order: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      transfer[i] |-> out_kind[i] == is_record[i]
    );
  end

endmodule
