// Previous-frame vectors and predictors

module hdr_vectors (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Frame settings
  input  logic        frame_start,
  input  logic [5:0]  cfg_tiles,
  input  logic [8:0]  cfg_rows,
  input  logic [33:0] cfg_vec_in_base,
  input  logic        cfg_first_frame,

  // Vector reads
  output logic        vec_req_valid,
  output logic [1:0]  vec_req_lane,
  output logic [33:0] vec_req_addr,
  input  logic        vec_req_grant,

  // Returned vector beats
  input  logic         vec_load,
  input  logic [1:0]   vec_lane,
  input  logic [127:0] vec_data,
  output logic         vec_free,

  // Predictors
  output logic [7:0]  vec_ready,
  input  logic        pred_req,
  input  logic [1:0]  pred_lane,
  input  logic        pred_half,
  input  logic [5:0]  pred_tx,
  output logic        pred_ack,
  output logic        pred_valid,
  output logic [4:0]  pred_px_step,
  output logic [7:0]  pred_py,
  input  logic        row_release,
  input  logic [1:0]  row_release_lane,
  input  logic        row_release_half
);

  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_VALID = 2'd2;

  logic [2:0]  last_beat;

  assign last_beat = 3'((cfg_tiles - 6'd1) >> 3);

  // Per-lane row state
  logic [1:0]  half_state [4][2];
  logic [8:0]  next_row [4];
  logic [3:0]  rows_left;
  logic [3:0]  receive_half;
  logic [2:0]  receive_beat [4];
  logic        enabled;

  // Request engine, one lane-row at a time
  logic        request_active;
  logic [1:0]  request_lane;
  logic [8:0]  request_row;
  logic [2:0]  request_beat;
  logic [2:0]  request_gap;

  // Beat being written into a macro
  logic [127:0] beat_data;
  logic         beat_clk;
  logic [1:0]   beat_lane;
  logic         beat_half;
  logic [2:0]   beat_index;
  logic [2:0]   beat_entry;
  logic [3:0]   beat_left;
  logic         beat_row_end;
  logic         writing;

  assign writing = beat_left != 4'd0;

  // Free one cycle early, since a write is never held off
  assign vec_free = beat_left[3:1] == 3'd0;

  // Choose the next lane-row, lanes short of vectors first
  logic [3:0]  candidate;
  logic [3:0]  urgent;
  logic [1:0]  start_lane;
  logic [3:0]  start;
  logic        start_request;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = enabled && rows_left[i] && half_state[i][next_row[i][0]] == HALF_FREE;
      urgent[i] = candidate[i] && half_state[i][!next_row[i][0]] != HALF_VALID;
    end
    start_lane = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (candidate[i]) begin
        start_lane = 2'(i);
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (urgent[i]) begin
        start_lane = 2'(i);
      end
    end
    start_request = !request_active && |candidate && !frame_start;
    for (int i = 0; i < 4; i++) begin
      start[i] = start_request && start_lane == 2'(i);
    end
  end

  assign vec_req_valid = request_active && request_gap == 3'd0;
  assign vec_req_lane = request_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_lane <= 2'd0;
      request_row <= 9'd0;
      request_beat <= 3'd0;
      request_gap <= 3'd0;
      vec_req_addr <= 34'd0;
    end else begin
      // Each vector beat fills eight entries, so the next waits seven cycles
      if (vec_req_grant) begin
        request_gap <= 3'd7;
        if (request_beat == last_beat) begin
          request_active <= 1'b0;
        end else begin
          request_beat <= request_beat + 3'd1;
        end
      end else if (start_request) begin
        request_active <= 1'b1;
        request_lane <= start_lane;
        request_row <= next_row[start_lane];
        request_beat <= 3'd0;
        if (request_gap == 3'd0) begin
          request_gap <= 3'd1;
        end else begin
          request_gap <= request_gap - 3'd1;
        end
      end else if (request_gap != 3'd0) begin
        request_gap <= request_gap - 3'd1;
      end

      // A lane's row of entries lies at base + (row * 4 + lane) * 8 beats
      vec_req_addr <= cfg_vec_in_base + {20'd0, request_row, request_lane, request_beat};
    end
  end

  // Track the rows of each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      receive_half <= 4'd0;
      rows_left <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        next_row[i] <= 9'd0;
        receive_beat[i] <= 3'd0;
        half_state[i][0] <= HALF_FREE;
        half_state[i][1] <= HALF_FREE;
      end
    end else if (frame_start) begin
      enabled <= !cfg_first_frame;
      receive_half <= 4'd0;
      rows_left <= 4'hF;
      for (int i = 0; i < 4; i++) begin
        next_row[i] <= 9'd0;
        receive_beat[i] <= 3'd0;
        half_state[i][0] <= HALF_FREE;
        half_state[i][1] <= HALF_FREE;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (start[i]) begin
          next_row[i] <= next_row[i] + 9'd1;
          rows_left[i] <= next_row[i] + 9'd1 != cfg_rows;
          half_state[i][next_row[i][0]] <= HALF_FILLING;
        end
      end
      if (vec_load) begin
        if (receive_beat[vec_lane] == last_beat) begin
          receive_beat[vec_lane] <= 3'd0;
          receive_half[vec_lane] <= !receive_half[vec_lane];
        end else begin
          receive_beat[vec_lane] <= receive_beat[vec_lane] + 3'd1;
        end
      end
      if (writing && beat_left == 4'd1 && beat_row_end) begin
        half_state[beat_lane][beat_half] <= HALF_VALID;
      end
      if (row_release) begin
        half_state[row_release_lane][row_release_half] <= HALF_FREE;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      vec_ready[2 * i] = half_state[i][0] == HALF_VALID;
      vec_ready[2 * i + 1] = half_state[i][1] == HALF_VALID;
    end
  end

  // Hold a returned beat and write its eight entries
  hdr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (vec_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= vec_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lane <= 2'd0;
      beat_half <= 1'b0;
      beat_index <= 3'd0;
      beat_entry <= 3'd0;
      beat_left <= 4'd0;
      beat_row_end <= 1'b0;
    end else if (vec_load) begin
      beat_lane <= vec_lane;
      beat_half <= receive_half[vec_lane];
      beat_index <= receive_beat[vec_lane];
      beat_entry <= 3'd0;
      beat_left <= 4'd8;
      beat_row_end <= receive_beat[vec_lane] == last_beat;
    end else if (writing) begin
      beat_entry <= beat_entry + 3'd1;
      beat_left <= beat_left - 4'd1;
    end
  end

  // Give writes the macro first and predictor reads the free cycles
  logic [3:0]  mem_ce;
  logic [3:0]  mem_we;
  logic [7:0]  mem_addr [4];
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata [4];

  assign pred_ack = pred_req && !(writing && beat_lane == pred_lane);
  assign mem_wdata = {16'd0, beat_data[16 * beat_entry +: 16]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mem_we[i] = writing && beat_lane == 2'(i);
      mem_ce[i] = mem_we[i] || (pred_ack && pred_lane == 2'(i));
      if (mem_we[i]) begin
        mem_addr[i] = {beat_half, 1'b0, beat_index, beat_entry};
      end else begin
        mem_addr[i] = {pred_half, 1'b0, pred_tx};
      end
    end
  end

  hdr_sram_256x32 u_vec0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[0])
  );

  hdr_sram_256x32 u_vec1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[1])
  );

  hdr_sram_256x32 u_vec2 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[2])
  );

  hdr_sram_256x32 u_vec3 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[3])
  );

  // Round and clamp the predictor from the read entry, px in steps of eight pixels
  // and py in steps of two
  logic        read_pending;
  logic [1:0]  read_lane;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] entry;
  logic [8:0]  vx_biased;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [5:0] vx_step;
  logic signed [7:0] vy;
  logic [6:0]  py_pairs;

  assign entry = mem_rdata[read_lane][15:0];
  assign vx_biased = {entry[7], entry[7:0]} + 9'd4;
  assign vx_step = vx_biased[8:3];

  // Drop bit 0 of vy, which only a buffer written by software can set
  assign vy = {entry[15:9], 1'b0};
  assign pred_py = {py_pairs, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_lane <= 2'd0;
      pred_valid <= 1'b0;
      pred_px_step <= 5'd0;
      py_pairs <= 7'd0;
    end else begin
      read_pending <= pred_ack;
      read_lane <= pred_lane;
      pred_valid <= read_pending;
      if (read_pending) begin
        if (vx_step < -6'sd1) begin
          pred_px_step <= 5'h1F;
        end else if (vx_step > 6'sd2) begin
          pred_px_step <= 5'd2;
        end else begin
          pred_px_step <= vx_step[4:0];
        end
        if (vy < -8'sd6) begin
          py_pairs <= 7'h7D;
        end else if (vy > 8'sd8) begin
          py_pairs <= 7'd4;
        end else begin
          py_pairs <= vy[7:1];
        end
      end
    end
  end

endmodule
