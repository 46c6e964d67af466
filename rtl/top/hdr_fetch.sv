// Tile fetch and read issue

module hdr_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_enable,
  input  logic        scan_en,

  // Frame settings
  input  logic        frame_start,
  input  logic [5:0]  cfg_tiles,
  input  logic [8:0]  cfg_rows,
  input  logic [33:0] cfg_raw_base,
  input  logic [33:0] cfg_ref_base,
  input  logic [13:0] cfg_stride,
  input  logic        cfg_first_frame,

  // Lane credits
  input  logic [3:0]  tile_req,

  // Vector reads
  input  logic        vec_req_valid,
  input  logic [1:0]  vec_req_lane,
  input  logic [33:0] vec_req_addr,
  output logic        vec_req_grant,

  // Predictors
  input  logic [7:0]  vec_ready,
  output logic        pred_req,
  output logic [1:0]  pred_lane,
  output logic        pred_half,
  output logic [5:0]  pred_tx,
  input  logic        pred_ack,
  input  logic        pred_valid,
  input  logic [4:0]  pred_px_step,
  input  logic [7:0]  pred_py,
  output logic        row_release,
  output logic [1:0]  row_release_lane,
  output logic        row_release_half,

  // Descriptors
  input  logic [3:0]  desc_room,
  output logic [3:0]  desc_push,
  output logic [40:0] desc_data,

  // Read address channel
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [39:0] m_axi_araddr,

  // Tracker head
  output logic        trk_valid,
  output logic [1:0]  trk_lane,
  output logic        trk_vector,
  input  logic        trk_pop
);

  localparam logic [1:0] LANE_IDLE = 2'd0;
  localparam logic [1:0] LANE_SETUP = 2'd1;
  localparam logic [1:0] LANE_READY = 2'd2;
  localparam logic [1:0] LANE_ISSUE = 2'd3;

  localparam logic [3:0] SU_IDLE = 4'd0;
  localparam logic [3:0] SU_PRED = 4'd1;
  localparam logic [3:0] SU_WAIT = 4'd2;
  localparam logic [3:0] SU_CLAMP = 4'd3;
  localparam logic [3:0] SU_ACC = 4'd4;
  localparam logic [3:0] SU_RAW = 4'd5;
  localparam logic [3:0] SU_REF = 4'd6;
  localparam logic [3:0] SU_LOOP = 4'd7;
  localparam logic [3:0] SU_DONE = 4'd8;
  localparam logic [3:0] SU_ROW = 4'd9;

  localparam int TRACKER_DEPTH = 128;

  // Pick the first set bit after the last winner, one-hot
  function automatic logic [3:0] pick_onehot(input logic [3:0] mask, input logic [1:0] last);
    logic [3:0] result;
    logic [1:0] index;
    result = 4'd0;
    for (int step = 4; step >= 1; step--) begin
      index = last + step[1:0];
      if (mask[index]) begin
        result = 4'd0;
        result[index] = 1'b1;
      end
    end
    return result;
  endfunction

  // Pick the first set bit after the last winner, as an index
  function automatic logic [2:0] pick_lane(input logic [3:0] mask, input logic [1:0] last);
    logic [2:0] result;
    logic [1:0] index;
    result = 3'b000;
    for (int step = 4; step >= 1; step--) begin
      index = last + step[1:0];
      if (mask[index]) begin
        result = {1'b1, index};
      end
    end
    return result;
  endfunction

  // Lane state
  logic [1:0]  lane_state [4];
  logic [1:0]  credits [4];
  logic [8:0]  wait_count [4];
  logic [3:0]  wait_done;
  logic [4:0]  beat_row [4];
  logic [1:0]  beat_k [4];
  logic [3:0]  beat_raw;
  logic [1:0]  word_offset [4];
  logic [5:0]  tile_x [4];
  logic [8:0]  tile_y [4];
  logic [7:0]  global_x [4];
  logic [3:0]  last_tile;
  logic [33:0] ref_row [4];
  logic [33:0] raw_row [4];
  logic [33:0] row_offset [4];

  // Setup unit, px and rox in steps of eight pixels
  logic [3:0]  su_state;
  logic [1:0]  su_lane;
  logic [4:0]  su_px_step;
  logic [7:0]  su_py;
  logic [4:0]  su_rox_step;
  logic [7:0]  su_roy;
  logic [3:0]  su_steps;
  logic [7:0]  su_column;
  logic [33:0] su_acc;
  logic [33:0] su_raw;
  logic [33:0] su_offset;
  logic [3:0]  su_next;
  logic [3:0]  su_operand;

  // Issue stage and address queue
  logic        s1_valid;
  logic        s1_vector;
  logic [1:0]  s1_lane;
  logic [33:0] s1_row;
  logic [1:0]  s1_k;
  logic        s1_update_ref;
  logic        s1_update_raw;
  logic [33:0] ar_addr [2];
  logic        ar_write_ptr;
  logic        ar_read_ptr;
  logic [1:0]  ar_count;
  logic [7:0]  outstanding;

  // Tracker
  logic [2:0]  trk_entry [TRACKER_DEPTH];
  logic [7:0]  trk_write_ptr;
  logic [7:0]  trk_read_ptr;
  logic [2:0]  trk_head;
  logic        trk_head_valid;

  // Settings seen by every lane
  logic [5:0]  last_tx;
  logic [8:0]  last_ty;
  logic [7:0]  lane_column [1:3];

  assign last_tx = cfg_tiles - 6'd1;
  assign last_ty = cfg_rows - 9'd1;
  assign lane_column[1] = {2'b00, cfg_tiles};
  assign lane_column[2] = {1'b0, cfg_tiles, 1'b0};
  assign lane_column[3] = {1'b0, cfg_tiles, 1'b0} + {2'b00, cfg_tiles};

  // Beat of each lane that would issue next
  logic [3:0]  nb3;
  logic [3:0]  row_end;
  logic [3:0]  tile_end;
  logic [3:0]  update_ref;
  logic [3:0]  update_raw;
  logic [1:0]  first_word [4];
  logic [1:0]  last_word [4];
  logic [2:0]  beat_wait [4];
  logic [3:0]  critical;
  logic [3:0]  hazard;
  logic [3:0]  eligible;
  logic        setup_wait;
  logic        setup_write;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      nb3[i] = word_offset[i] != 2'd0;
      row_end[i] = beat_raw[i] || (beat_k[i] == (nb3[i] ? 2'd2 : 2'd1));
      tile_end[i] = !beat_raw[i] && row_end[i] && beat_row[i] == 5'd31;
      update_ref[i] = !beat_raw[i] && row_end[i] && beat_row[i] != 5'd31;
      update_raw[i] = beat_raw[i] && beat_row[i] != 5'd15;
      first_word[i] = 2'd0;
      last_word[i] = 2'd3;
      if (!beat_raw[i] && nb3[i] && beat_k[i] == 2'd0) begin
        first_word[i] = word_offset[i];
      end
      if (!beat_raw[i] && nb3[i] && beat_k[i] == 2'd2) begin
        last_word[i] = word_offset[i] - 2'd1;
      end

      // Space the lane's next beat by the words this one carries, descriptor included
      beat_wait[i] = {1'b0, last_word[i] - first_word[i]} + 3'd1 + {2'b00, lane_state[i] == LANE_READY};

      critical[i] = lane_state[i] == LANE_READY || !beat_row[i][4];

      // Hold a lane while its last beat still advances a row address
      hazard[i] = s1_valid && !s1_vector && s1_lane == 2'(i) && (s1_update_ref || s1_update_raw);

      eligible[i] = ((lane_state[i] == LANE_READY && credits[i] != 2'd0) || lane_state[i] == LANE_ISSUE)
                    && wait_done[i] && !hazard[i];
    end
  end

  // The setup unit writes a row bank only when the issue stage is not writing one
  assign setup_wait = su_state == SU_DONE && s1_valid && !s1_vector && (s1_update_ref || s1_update_raw);
  assign setup_write = !setup_wait;

  // Arbitrate vector reads first, then critical beats, then the rest
  logic        s1_move;
  logic        can_issue;
  logic [1:0]  rr_last;
  logic [3:0]  pick_critical;
  logic [3:0]  pick_any;
  logic        lane_grant;
  logic [1:0]  grant_lane;
  logic [3:0]  grant;

  assign s1_move = s1_valid && ar_count != 2'd2;
  assign can_issue = (!s1_valid || s1_move) && outstanding != 8'(TRACKER_DEPTH);
  assign vec_req_grant = vec_req_valid && can_issue;
  assign pick_critical = pick_onehot(eligible & critical, rr_last);
  assign pick_any = pick_onehot(eligible, rr_last);

  // No lane beat enters the issue stage while the setup unit writes the row banks
  assign lane_grant = can_issue && !vec_req_valid && |eligible && su_state != SU_DONE;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant[i] = lane_grant && (|pick_critical ? pick_critical[i] : pick_any[i]);
    end
    grant_lane = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (|pick_critical ? pick_critical[i] : pick_any[i]) begin
        grant_lane = 2'(i);
      end
    end
  end

  // Setup unit selection
  logic [3:0]  setup_candidate;
  logic [2:0]  setup_pick;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      setup_candidate[i] = lane_state[i] == LANE_SETUP && desc_room[i]
                           && (cfg_first_frame || vec_ready[2 * i + int'(tile_y[i][0])]);
    end
  end

  assign setup_pick = pick_lane(setup_candidate, su_lane);

  // Setup adder, its operands chosen by flags registered with the state
  localparam int OP_RAW = 0;
  localparam int OP_REF = 1;
  localparam int OP_LOOP = 2;
  localparam int OP_ROW = 3;

  logic [33:0] su_a;
  logic [33:0] su_b;
  logic        su_cin;
  logic [33:0] su_sum;

  always_comb begin
    su_a = su_offset;
    su_b = {26'd0, su_column};
    su_cin = 1'b0;
    if (su_operand[OP_RAW]) begin
      su_a = cfg_raw_base;
      su_b = su_acc;
      su_cin = su_rox_step[4];
    end
    if (su_operand[OP_REF]) begin
      su_a = cfg_ref_base;
      su_b = su_acc;
    end
    if (su_operand[OP_LOOP]) begin
      su_a = su_acc;
      su_b = ~{19'd0, cfg_stride, 1'b0};
      su_cin = 1'b1;
    end
    if (su_operand[OP_ROW]) begin
      su_b = {16'd0, cfg_stride, 4'd0};
    end
    su_sum = su_a + su_b + {33'd0, su_cin};
  end

  // Clamp the region origin
  logic        tile_first_x;
  logic        tile_last_x;
  logic [4:0]  clamp_rox_step;
  logic [7:0]  clamp_roy;

  assign tile_first_x = su_lane == 2'd0 && tile_x[su_lane] == 6'd0;
  assign tile_last_x = su_lane == 2'd3 && tile_x[su_lane] == last_tx;
  assign clamp_rox_step = tile_first_x ? 5'd0 : tile_last_x ? 5'h1C : su_px_step - 5'd2;
  assign clamp_roy = tile_y[su_lane] == 9'd0 ? 8'd0 : tile_y[su_lane] == last_ty ? 8'hF0 : su_py - 8'd8;

  // Setup requests
  assign pred_req = su_state == SU_PRED;
  assign pred_lane = su_lane;
  assign pred_half = tile_y[su_lane][0];
  assign pred_tx = tile_x[su_lane];
  assign desc_data = {tile_y[su_lane], tile_x[su_lane], su_roy, su_rox_step, su_py, su_px_step};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      desc_push[i] = su_state == SU_DONE && setup_write && su_lane == 2'(i);
    end
  end

  assign row_release = su_state == SU_DONE && setup_write && tile_x[su_lane] == last_tx && !cfg_first_frame;
  assign row_release_lane = su_lane;
  assign row_release_half = tile_y[su_lane][0];

  // Setup sequence
  always_comb begin
    su_next = su_state;
    case (su_state)
      SU_IDLE: begin
        if (setup_pick[2] && !frame_start) begin
          su_next = cfg_first_frame ? SU_CLAMP : SU_PRED;
        end
      end
      SU_PRED: begin
        if (pred_ack) begin
          su_next = SU_WAIT;
        end
      end
      SU_WAIT: begin
        if (pred_valid) begin
          su_next = SU_CLAMP;
        end
      end
      SU_CLAMP: su_next = SU_ACC;
      SU_ACC: su_next = SU_RAW;
      SU_RAW: su_next = SU_REF;
      SU_REF: su_next = SU_LOOP;
      SU_LOOP: begin
        if (su_steps == 4'd0) begin
          su_next = SU_DONE;
        end
      end
      SU_DONE: begin
        if (setup_write) begin
          if (tile_x[su_lane] == last_tx && tile_y[su_lane] != last_ty) begin
            su_next = SU_ROW;
          end else begin
            su_next = SU_IDLE;
          end
        end
      end
      default: su_next = SU_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      su_state <= SU_IDLE;
      su_operand <= 4'd0;
      su_lane <= 2'd0;
      su_px_step <= 5'd0;
      su_py <= 8'd0;
      su_rox_step <= 5'd0;
      su_roy <= 8'd0;
      su_steps <= 4'd0;
      su_column <= 8'd0;
      su_acc <= 34'd0;
      su_raw <= 34'd0;
      su_offset <= 34'd0;
    end else begin
      su_state <= su_next;
      su_operand[OP_RAW] <= su_next == SU_RAW;
      su_operand[OP_REF] <= su_next == SU_REF;
      su_operand[OP_LOOP] <= su_next == SU_LOOP;
      su_operand[OP_ROW] <= su_next == SU_ROW;
      case (su_state)
        SU_IDLE: begin
          if (setup_pick[2] && !frame_start) begin
            su_lane <= setup_pick[1:0];
          end
          su_px_step <= 5'd0;
          su_py <= 8'd0;
        end
        SU_WAIT: begin
          if (pred_valid) begin
            su_px_step <= pred_px_step;
            su_py <= pred_py;
          end
        end
        SU_CLAMP: begin
          su_rox_step <= clamp_rox_step;
          su_roy <= clamp_roy;
          su_steps <= 4'd0 - clamp_roy[4:1];
          su_column <= global_x[su_lane] - {7'd0, clamp_rox_step[4]};
          su_offset <= row_offset[su_lane];
        end
        SU_ACC: begin
          su_acc <= su_sum;
        end
        SU_RAW: begin
          su_raw <= su_sum;
        end
        SU_REF: begin
          su_acc <= su_sum;
        end
        SU_LOOP: begin
          if (su_steps != 4'd0) begin
            su_acc <= su_sum;
            su_steps <= su_steps - 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Row address banks, loaded from shared buses
  logic [33:0] ref_bus;
  logic [33:0] raw_bus;
  logic [33:0] offset_bus;
  logic [33:0] s1_next_row;
  logic [3:0]  ref_load;
  logic [3:0]  raw_load;
  logic [3:0]  offset_load;
  logic [3:0]  ref_clk;
  logic [3:0]  raw_clk;
  logic [3:0]  offset_clk;

  assign s1_next_row = s1_row + {20'd0, cfg_stride};
  assign ref_bus = (su_state == SU_DONE && setup_write ? su_acc : s1_next_row) & {34{rst_n}};
  assign raw_bus = (su_state == SU_DONE && setup_write ? su_raw : s1_next_row) & {34{rst_n}};
  assign offset_bus = frame_start ? 34'd0 : su_sum & {34{rst_n}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ref_load[i] = (su_state == SU_DONE && setup_write && su_lane == 2'(i))
                    || (s1_move && !s1_vector && s1_update_ref && s1_lane == 2'(i));
      raw_load[i] = (su_state == SU_DONE && setup_write && su_lane == 2'(i))
                    || (s1_move && !s1_vector && s1_update_raw && s1_lane == 2'(i));
      offset_load[i] = frame_start || (su_state == SU_ROW && su_lane == 2'(i));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_row_bank
    hdr_clock_gate u_ref_gate (
      .clk         (clk),
      .enable      (ref_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (ref_clk[i])
    );

    hdr_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (raw_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (raw_clk[i])
    );

    hdr_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (offset_load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clk[i])
    );

    logic [33:0] ref_q;
    logic [33:0] raw_q;
    logic [33:0] offset_q;

    always_ff @(posedge ref_clk[i]) begin
      ref_q <= ref_bus;
    end

    always_ff @(posedge raw_clk[i]) begin
      raw_q <= raw_bus;
    end

    always_ff @(posedge offset_clk[i]) begin
      offset_q <= offset_bus;
    end

    assign ref_row[i] = ref_q;
    assign raw_row[i] = raw_q;
    assign row_offset[i] = offset_q;
  end

  // Lane sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        lane_state[i] <= LANE_IDLE;
        credits[i] <= 2'd0;
        wait_count[i] <= 9'd0;
        wait_done[i] <= 1'b1;
        beat_row[i] <= 5'd0;
        beat_k[i] <= 2'd0;
        word_offset[i] <= 2'd0;
        tile_x[i] <= 6'd0;
        tile_y[i] <= 9'd0;
      end
      beat_raw <= 4'd0;
      last_tile <= 4'd0;
      rr_last <= 2'd3;
    end else begin
      for (int i = 0; i < 4; i++) begin
        // Count credits
        credits[i] <= credits[i] + {1'b0, tile_req[i]}
                      - {1'b0, grant[i] && lane_state[i] == LANE_READY};

        // Count down the issue spacing, idle cycles included
        if (frame_start) begin
          wait_count[i] <= 9'(128 * i);
          wait_done[i] <= i == 0;
        end else if (grant[i]) begin
          wait_count[i] <= {6'd0, beat_wait[i]};
          wait_done[i] <= beat_wait[i] == 3'd0;
        end else if (!wait_done[i]) begin
          wait_count[i] <= wait_count[i] - 9'd1;
          wait_done[i] <= wait_count[i] == 9'd1;
        end

        // Start a frame
        if (frame_start) begin
          lane_state[i] <= LANE_SETUP;
          tile_x[i] <= 6'd0;
          tile_y[i] <= 9'd0;
          last_tile[i] <= 1'b0;
        end

        // Finish a setup and step to the next tile
        if (desc_push[i]) begin
          lane_state[i] <= LANE_READY;
          beat_row[i] <= 5'd0;
          beat_k[i] <= 2'd0;
          beat_raw[i] <= 1'b0;
          word_offset[i] <= su_rox_step[1:0];
          if (tile_x[i] == last_tx) begin
            tile_x[i] <= 6'd0;
            tile_y[i] <= tile_y[i] + 9'd1;
            last_tile[i] <= tile_y[i] == last_ty;
          end else begin
            tile_x[i] <= tile_x[i] + 6'd1;
          end
        end

        // Step through the fill order
        if (grant[i]) begin
          lane_state[i] <= LANE_ISSUE;
          if (beat_raw[i]) begin
            beat_raw[i] <= 1'b0;
            beat_row[i] <= beat_row[i] + 5'd1;
            beat_k[i] <= 2'd0;
          end else if (!row_end[i]) begin
            beat_k[i] <= beat_k[i] + 2'd1;
          end else if (!beat_row[i][4]) begin
            beat_raw[i] <= 1'b1;
          end else if (tile_end[i]) begin
            lane_state[i] <= last_tile[i] ? LANE_IDLE : LANE_SETUP;
          end else begin
            beat_row[i] <= beat_row[i] + 5'd1;
            beat_k[i] <= 2'd0;
          end
        end
      end
      if (lane_grant) begin
        rr_last <= grant_lane;
      end
    end
  end

  // Count each lane's tile column in the frame. Lane 0's stripe starts at
  // column 0, so its tile counter serves as its column.
  assign global_x[0] = {2'b00, tile_x[0]};

  for (genvar i = 1; i < 4; i++) begin : g_column
    logic [7:0] column_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_q <= 8'd0;
      end else if (desc_push[i]) begin
        column_q <= (tile_x[i] == last_tx) ? lane_column[i] : column_q + 8'd1;
      end else if (frame_start) begin
        column_q <= lane_column[i];
      end
    end

    assign global_x[i] = column_q;
  end

  // Issue stage
  logic [1:0]  grant_k;
  logic [33:0] grant_row;

  always_comb begin
    grant_k = beat_raw[grant_lane] ? 2'd0 : beat_k[grant_lane];
    grant_row = beat_raw[grant_lane] ? raw_row[grant_lane] : ref_row[grant_lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_vector <= 1'b0;
      s1_lane <= 2'd0;
      s1_row <= 34'd0;
      s1_k <= 2'd0;
      s1_update_ref <= 1'b0;
      s1_update_raw <= 1'b0;
    end else if (vec_req_grant) begin
      s1_valid <= 1'b1;
      s1_vector <= 1'b1;
      s1_lane <= vec_req_lane;
      s1_row <= vec_req_addr;
      s1_k <= 2'd0;
      s1_update_ref <= 1'b0;
      s1_update_raw <= 1'b0;
    end else if (lane_grant) begin
      s1_valid <= 1'b1;
      s1_vector <= 1'b0;
      s1_lane <= grant_lane;
      s1_row <= grant_row;
      s1_k <= grant_k;
      s1_update_ref <= update_ref[grant_lane];
      s1_update_raw <= update_raw[grant_lane];
    end else if (s1_move) begin
      s1_valid <= 1'b0;
    end
  end

  // Address queue in front of the port
  logic        ar_pop;

  assign ar_pop = m_axi_arvalid && m_axi_arready;
  assign m_axi_arvalid = ar_count != 2'd0 && bus_enable;
  assign m_axi_araddr = {ar_addr[ar_read_ptr], 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_addr[0] <= 34'd0;
      ar_addr[1] <= 34'd0;
      ar_write_ptr <= 1'b0;
      ar_read_ptr <= 1'b0;
      ar_count <= 2'd0;
    end else begin
      if (s1_move) begin
        ar_addr[ar_write_ptr] <= s1_row + {32'd0, s1_k};
        ar_write_ptr <= !ar_write_ptr;
      end
      if (ar_pop) begin
        ar_read_ptr <= !ar_read_ptr;
      end
      ar_count <= ar_count + {1'b0, s1_move} - {1'b0, ar_pop};
    end
  end

  // Outstanding reads, from grant to returned beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else begin
      // Select a ready count, which keeps the late read return off the adder
      if ((vec_req_grant || lane_grant) && !trk_pop) begin
        outstanding <= outstanding + 8'd1;
      end else if (trk_pop && !(vec_req_grant || lane_grant)) begin
        outstanding <= outstanding - 8'd1;
      end
    end
  end

  // Keep each tracker entry behind its own clock gate. An entry holds the lane and the vector flag,
  // and the kind and useful words of a tile read follow from its lane's fill order.
  logic [2:0]  trk_bus;
  logic [TRACKER_DEPTH-1:0] trk_clk;
  logic        trk_load_head;

  assign trk_bus = {s1_lane, s1_vector} & {3{rst_n}};

  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_tracker
    hdr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((s1_move && trk_write_ptr[6:0] == 7'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (trk_clk[i])
    );

    logic [2:0] entry_q;

    always_ff @(posedge trk_clk[i]) begin
      entry_q <= trk_bus;
    end

    assign trk_entry[i] = entry_q;
  end

  // Keep the oldest entry in a head register. The pointers carry one bit more than the index,
  // so equal pointers mean an empty store.
  assign trk_load_head = (!trk_head_valid || trk_pop) && trk_write_ptr != trk_read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_write_ptr <= 8'd0;
      trk_read_ptr <= 8'd0;
      trk_head <= 3'd0;
      trk_head_valid <= 1'b0;
    end else begin
      if (s1_move) begin
        trk_write_ptr <= trk_write_ptr + 8'd1;
      end
      if (trk_load_head) begin
        trk_read_ptr <= trk_read_ptr + 8'd1;
        trk_head <= trk_entry[trk_read_ptr[6:0]];
        trk_head_valid <= 1'b1;
      end else if (trk_pop) begin
        trk_head_valid <= 1'b0;
      end
    end
  end

  assign trk_valid = trk_head_valid;
  assign {trk_lane, trk_vector} = trk_head;

endmodule
