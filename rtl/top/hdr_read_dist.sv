// Read data distribution to the lanes

module hdr_read_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_enable,
  input  logic         scan_en,

  // Read data channel
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,

  // Tracker head
  input  logic         trk_valid,
  input  logic [1:0]   trk_lane,
  input  logic         trk_vector,
  output logic         trk_pop,

  // Descriptors
  input  logic [3:0]   desc_push,
  input  logic [40:0]  desc_data,
  output logic [3:0]   desc_room,

  // Fill links
  output logic [3:0]   in_valid,
  input  logic [3:0]   in_ready,
  output logic [511:0] in_data,
  output logic [7:0]   in_kind,

  // Vector beats
  output logic         vec_load,
  output logic [1:0]   vec_lane,
  output logic [127:0] vec_data,
  input  logic         vec_free,

  output logic         read_error
);

  // Pin register
  logic         pin_valid;
  logic [1:0]   pin_lane;
  logic [3:0]   pin_select;
  logic         pin_to_vector;
  logic         pin_region;
  logic [1:0]   pin_first;
  logic [1:0]   pin_last;
  logic         pin_desc;
  logic [511:0] pin_data;
  logic         pin_clk;

  // Skid register, for a beat taken while the pin register waits
  logic         skid_valid;
  logic [1:0]   skid_lane;
  logic [3:0]   skid_select;
  logic         skid_to_vector;
  logic         skid_region;
  logic [1:0]   skid_first;
  logic [1:0]   skid_last;
  logic         skid_desc;
  logic [511:0] skid_data;
  logic         skid_clk;

  // Beat registers
  logic [3:0]   beat_valid;
  logic [3:0]   beat_final;
  logic [1:0]   beat_ptr [4];
  logic [1:0]   beat_last [4];
  logic [3:0]   beat_region;
  logic [3:0]   beat_desc;
  logic [511:0] beat_data [4];
  logic [3:0]   beat_clk;

  // Descriptor queues
  logic [46:0]  desc_entry [4][2];
  logic [3:0]   desc_write_ptr;
  logic [3:0]   desc_read_ptr;
  logic [1:0]   desc_count [4];
  logic [7:0]   desc_clk;

  // Route the pin beat
  logic         r_fire;
  logic         pin_move;
  logic         pin_free;
  logic         pin_from_skid;
  logic [3:0]   take;
  logic [3:0]   load;
  logic [3:0]   fire;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      take[i] = !beat_valid[i] || (beat_final[i] && in_ready[i]);
      load[i] = pin_valid && pin_select[i] && take[i];
      fire[i] = beat_valid[i] && in_ready[i];
    end
  end

  // Take m_axi_rready from registers alone. The lanes' in_ready crosses the spine and would
  // leave too little of the period for the port budget, so a beat that arrives while the pin
  // register waits for its lane goes to the skid register, and the channel closes a cycle later.
  assign pin_move = pin_valid && (pin_to_vector ? vec_free : |(pin_select & take));
  assign pin_free = !pin_valid || pin_move;
  assign pin_from_skid = skid_valid && pin_free;
  assign m_axi_rready = trk_valid && !skid_valid && bus_enable;
  assign r_fire = m_axi_rvalid && m_axi_rready;
  assign trk_pop = r_fire;

  // Follow each lane's fill order to find the kind and useful words of its returning beat.
  // A tile's word offset comes with its descriptor, which heads the lane's queue until the
  // tile's first beat is serialized.
  logic [3:0]   seq_started;
  logic [4:0]   seq_row [4];
  logic [1:0]   seq_k [4];
  logic [3:0]   seq_raw;
  logic [1:0]   seq_off [4];
  logic [1:0]   head_desc_off;
  logic         head_started;
  logic [4:0]   head_row;
  logic [1:0]   head_k;
  logic         head_raw;
  logic [1:0]   head_off;
  logic         head_nb3;
  logic         head_row_end;
  logic [1:0]   head_first;
  logic [1:0]   head_last;

  always_comb begin
    head_desc_off = desc_entry[trk_lane][desc_read_ptr[trk_lane]][20:19];
    head_started = seq_started[trk_lane];
    head_row = seq_row[trk_lane];
    head_k = seq_k[trk_lane];
    head_raw = seq_raw[trk_lane];
    head_off = head_started ? seq_off[trk_lane] : head_desc_off;
    head_nb3 = head_off != 2'd0;
    head_row_end = head_raw || head_k == (head_nb3 ? 2'd2 : 2'd1);
    head_first = 2'd0;
    head_last = 2'd3;
    if (!head_raw && head_nb3 && head_k == 2'd0) begin
      head_first = head_off;
    end
    if (!head_raw && head_nb3 && head_k == 2'd2) begin
      head_last = head_off - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_started <= 4'd0;
      seq_raw <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        seq_row[i] <= 5'd0;
        seq_k[i] <= 2'd0;
        seq_off[i] <= 2'd0;
      end
    end else if (r_fire && !trk_vector) begin
      seq_started[trk_lane] <= 1'b1;
      seq_off[trk_lane] <= head_off;
      if (head_raw) begin
        seq_raw[trk_lane] <= 1'b0;
        seq_row[trk_lane] <= head_row + 5'd1;
        seq_k[trk_lane] <= 2'd0;
      end else if (!head_row_end) begin
        seq_k[trk_lane] <= head_k + 2'd1;
      end else if (!head_row[4]) begin
        seq_raw[trk_lane] <= 1'b1;
      end else if (head_row == 5'd31) begin
        seq_started[trk_lane] <= 1'b0;
        seq_row[trk_lane] <= 5'd0;
        seq_k[trk_lane] <= 2'd0;
      end else begin
        seq_row[trk_lane] <= head_row + 5'd1;
        seq_k[trk_lane] <= 2'd0;
      end
    end
  end

  // Describe the arriving beat
  logic [3:0]   r_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      r_select[i] = !trk_vector && trk_lane == 2'(i);
    end
  end

  // Capture a beat at the pin, from the bus or from the skid register
  hdr_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      ((r_fire && pin_free) || pin_from_skid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= (skid_valid ? skid_data : m_axi_rdata) & {512{rst_n}};
  end

  hdr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((r_fire && !pin_free) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= m_axi_rdata & {512{rst_n}};
  end

  // The skid register is empty whenever a beat is taken, so a beat either enters the pin
  // register or waits in the skid register, and the pin register then refills from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_lane <= 2'd0;
      pin_select <= 4'd0;
      pin_to_vector <= 1'b0;
      pin_region <= 1'b0;
      pin_first <= 2'd0;
      pin_last <= 2'd0;
      pin_desc <= 1'b0;
      skid_valid <= 1'b0;
      skid_lane <= 2'd0;
      skid_select <= 4'd0;
      skid_to_vector <= 1'b0;
      skid_region <= 1'b0;
      skid_first <= 2'd0;
      skid_last <= 2'd0;
      skid_desc <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if (r_fire && pin_free) begin
        pin_valid <= 1'b1;
        pin_lane <= trk_lane;
        pin_select <= r_select;
        pin_to_vector <= trk_vector;
        pin_region <= !head_raw;
        pin_first <= head_first;
        pin_last <= head_last;
        pin_desc <= !head_started;
      end else if (r_fire) begin
        skid_valid <= 1'b1;
        skid_lane <= trk_lane;
        skid_select <= r_select;
        skid_to_vector <= trk_vector;
        skid_region <= !head_raw;
        skid_first <= head_first;
        skid_last <= head_last;
        skid_desc <= !head_started;
      end else if (pin_from_skid) begin
        pin_valid <= 1'b1;
        pin_lane <= skid_lane;
        pin_select <= skid_select;
        pin_to_vector <= skid_to_vector;
        pin_region <= skid_region;
        pin_first <= skid_first;
        pin_last <= skid_last;
        pin_desc <= skid_desc;
        skid_valid <= 1'b0;
      end else if (pin_move) begin
        pin_valid <= 1'b0;
      end
      read_error <= r_fire && m_axi_rresp != 2'b00;
    end
  end

  // Hand vector beats over, block 0 entries only.
  // Load the beat registers straight from the pin register. It is zero after the first reset edge,
  // and their open gates take that zero on the next.
  logic [511:0] load_bus;

  assign load_bus = pin_data;
  assign vec_load = pin_valid && pin_to_vector && vec_free;
  assign vec_lane = pin_lane;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      vec_data[16 * i +: 16] = load_bus[64 * i +: 16];
    end
  end

  // Beat register beside each lane
  for (genvar i = 0; i < 4; i++) begin : g_beat
    hdr_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (load[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[i])
    );

    logic [511:0] data_q;

    always_ff @(posedge beat_clk[i]) begin
      data_q <= load_bus;
    end

    assign beat_data[i] = data_q;
  end

  // Serialize the useful words, descriptor first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
      beat_final <= 4'd0;
      beat_region <= 4'd0;
      beat_desc <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        beat_ptr[i] <= 2'd0;
        beat_last[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (load[i]) begin
          beat_valid[i] <= 1'b1;
          beat_final[i] <= !pin_desc && pin_first == pin_last;
          beat_ptr[i] <= pin_first;
          beat_last[i] <= pin_last;
          beat_region[i] <= pin_region;
          beat_desc[i] <= pin_desc;
        end else if (fire[i]) begin
          if (beat_desc[i]) begin
            beat_desc[i] <= 1'b0;
            beat_final[i] <= beat_ptr[i] == beat_last[i];
          end else if (beat_final[i]) begin
            beat_valid[i] <= 1'b0;
            beat_final[i] <= 1'b0;
          end else begin
            beat_ptr[i] <= beat_ptr[i] + 2'd1;
            beat_final[i] <= beat_ptr[i] + 2'd1 == beat_last[i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [46:0] head;
      head = desc_entry[i][desc_read_ptr[i]];
      in_valid[i] = beat_valid[i];
      if (beat_desc[i]) begin
        in_kind[2 * i +: 2] = 2'd0;
        in_data[128 * i +: 128] = {79'd0, head[46:38], 2'b00, head[37:0]};
      end else begin
        in_kind[2 * i +: 2] = beat_region[i] ? 2'd2 : 2'd1;
        in_data[128 * i +: 128] = beat_data[i][128 * beat_ptr[i] +: 128];
      end
    end
  end

  // Two descriptors a lane, written by the fetch when a tile is set up. They
  // hold px and rox in steps of eight pixels, and the entries are read with
  // the low bits of both put back.
  logic [40:0]  desc_bus;
  logic [3:0]   desc_pop;

  assign desc_bus = desc_data & {41{rst_n}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      desc_pop[i] = fire[i] && beat_desc[i];
      desc_room[i] = desc_count[i] != 2'd2;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_desc
    for (genvar j = 0; j < 2; j++) begin : g_entry
      hdr_clock_gate u_desc_gate (
        .clk         (clk),
        .enable      ((desc_push[i] && desc_write_ptr[i] == 1'(j)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (desc_clk[2 * i + j])
      );

      logic [40:0] entry_q;

      always_ff @(posedge desc_clk[2 * i + j]) begin
        entry_q <= desc_bus;
      end

      assign desc_entry[i][j] = {entry_q[40:13], 3'd0, entry_q[12:0], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_ptr <= 4'd0;
      desc_read_ptr <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        desc_count[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (desc_push[i]) begin
          desc_write_ptr[i] <= !desc_write_ptr[i];
        end
        if (desc_pop[i]) begin
          desc_read_ptr[i] <= !desc_read_ptr[i];
        end
        desc_count[i] <= desc_count[i] + {1'b0, desc_push[i]} - {1'b0, desc_pop[i]};
      end
    end
  end

  // Check that the read channel opens again a cycle after every lane drains its beat
  logic pin_lane_open;

  assign pin_lane_open = !beat_valid[pin_lane] || beat_final[pin_lane];

  read_channel_open: assert property (
    @(posedge clk) disable iff (!rst_n || !bus_enable)
    (&in_ready && skid_valid && (!pin_valid || (pin_to_vector ? vec_free : pin_lane_open))) |=> !skid_valid
  );

endmodule
