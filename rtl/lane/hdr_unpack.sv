// Tile unpacker

module hdr_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_kind,

  input  logic [15:0]  cfg_gain,
  input  logic [15:0]  cfg_sat_level,

  input  logic         merge_buffer,
  input  logic         block_reading,
  input  logic [3:0]   rows_read,
  input  logic         ref_read_soon,
  input  logic         raw_read,

  output logic         desc_valid,
  output logic         desc_buffer,
  output logic [7:0]   desc_px,
  output logic [7:0]   desc_py,
  output logic [7:0]   desc_rox,
  output logic [7:0]   desc_roy,

  output logic         ref_we,
  output logic         ref_buffer,
  output logic [7:0]   ref_addr,
  output logic [127:0] ref_wdata,

  output logic         raw_we,
  output logic         raw_buffer,
  output logic [6:0]   raw_addr,
  output logic [63:0]  raw_wdata,

  output logic         plane_we,
  output logic         plane_buffer,
  output logic [6:0]   plane_addr,
  output logic [63:0]  plane_wdata,

  output logic [4:0]   luma_rows_a,
  output logic [4:0]   luma_rows_b,
  output logic [3:0]   raw_rows_a,
  output logic [3:0]   raw_rows_b,
  output logic         busy,
  output logic         ready
);

  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_RAW = 2'd1;
  localparam logic [1:0] KIND_REGION = 2'd2;
  localparam int QUEUE_DEPTH = 4;

  // Split a 16 x 16 multiply into 8 x 8 terms, dropping product bits 7:0
  function automatic logic [55:0] gain_terms(input logic [15:0] value, input logic [15:0] gain);
    logic [7:0]  low_low;
    logic [15:0] low_high;
    logic [15:0] high_low;
    logic [15:0] high_high;
    low_low = 8'((16'(value[7:0]) * 16'(gain[7:0])) >> 8);
    low_high = 16'(value[7:0]) * 16'(gain[15:8]);
    high_low = 16'(value[15:8]) * 16'(gain[7:0]);
    high_high = 16'(value[15:8]) * 16'(gain[15:8]);
    return {high_high, high_low, low_high, low_low};
  endfunction

  // Add the terms, giving (value * gain) >> 8
  function automatic logic [23:0] gain_sum(input logic [55:0] terms);
    return 24'(terms[7:0]) + 24'(terms[23:8]) + 24'(terms[39:24]) + {terms[55:40], 8'd0};
  endfunction

  // Find the leading one, zero for zero
  function automatic logic [4:0] leading_one(input logic [25:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 1; i < 26; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  // Form the log-luma code
  function automatic logic [7:0] log_luma(input logic [25:0] value, input logic [4:0] position);
    logic [2:0] fraction;
    fraction = 3'({value, 3'b000} >> position);
    return {position, fraction};
  endfunction

  logic         accept;
  logic         take_descriptor;
  logic         take_raw;
  logic         take_region;
  logic         in_ready_q;
  logic         fill_buffer;
  logic         next_buffer;
  logic [4:0]   region_row;
  logic [2:0]   region_column;

  // Take link words
  assign accept = in_valid & in_ready;
  assign take_descriptor = accept & (in_kind == KIND_DESCRIPTOR);
  assign take_raw = accept & (in_kind == KIND_RAW);
  assign take_region = accept & (in_kind == KIND_REGION);
  assign in_ready = in_ready_q;

  // Track the fill buffer and the region position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      next_buffer <= 1'b0;
      region_row <= 5'd0;
      region_column <= 3'd0;
    end else if (take_descriptor) begin
      fill_buffer <= next_buffer;
      next_buffer <= ~next_buffer;
      region_row <= 5'd0;
      region_column <= 3'd0;
    end else if (take_region) begin
      region_column <= region_column + 3'd1;
      if (region_column == 3'd7) begin
        region_row <= region_row + 5'd1;
      end
    end
  end

  // Track the row of the next fill word: region row r and raw row r for r
  // below 16, twelve words a row, then region rows of eight words
  logic [4:0] link_row;
  logic [3:0] link_word;
  logic       link_row_end;
  logic [4:0] after_row;
  logic [3:0] after_word;

  assign link_row_end = (link_word == (link_row[4] ? 4'd7 : 4'd11));
  assign after_row = link_row_end ? link_row + 5'd1 : link_row;
  assign after_word = link_row_end ? 4'd0 : link_word + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_row <= 5'd0;
      link_word <= 4'd0;
    end else if (take_descriptor) begin
      link_row <= 5'd0;
      link_word <= 4'd0;
    end else if (accept) begin
      link_row <= after_row;
      link_word <= after_word;
    end
  end

  // Note whether the next word belongs to the tile in progress or is the
  // next descriptor, which never waits for the merge
  logic link_last;
  logic tile_open;

  assign link_last = (link_row == 5'd31) & link_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
    end else if (take_descriptor) begin
      tile_open <= 1'b1;
    end else if (accept & link_last) begin
      tile_open <= 1'b0;
    end
  end

  // Hold a word that block 1 of the merge still has to read in its buffer:
  // raw row r or region row r waits until block 1 has read tile row r. This
  // covers region row r, because the region row that block 1 reads for tile
  // row y is never numbered below y. A region word also waits while a
  // reference read could meet its write, which comes a cycle after the
  // transfer.
  logic guarded;
  logic guarded_first;
  logic wait_stay;
  logic wait_after;
  logic wait_first;

  assign guarded = block_reading & (fill_buffer == merge_buffer);
  assign guarded_first = block_reading & (next_buffer == merge_buffer);

  assign wait_stay = guarded & tile_open
                     & ((link_row >= {1'b0, rows_read})
                        | (ref_read_soon & (link_row[4] | (link_word < 4'd8))));
  assign wait_after = guarded & ~link_last
                      & ((after_row >= {1'b0, rows_read})
                         | (ref_read_soon & (after_row[4] | (after_word < 4'd8))));
  assign wait_first = guarded_first & ((rows_read == 4'd0) | ref_read_soon);

  // Capture the descriptor
  logic descriptor_clk;

  hdr_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (take_descriptor | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (!rst_n) begin
      desc_px <= 8'd0;
      desc_py <= 8'd0;
      desc_rox <= 8'd0;
      desc_roy <= 8'd0;
      desc_buffer <= 1'b0;
    end else begin
      desc_px <= in_data[7:0];
      desc_py <= in_data[15:8];
      desc_rox <= in_data[23:16];
      desc_roy <= in_data[31:24];
      desc_buffer <= next_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= take_descriptor;
    end
  end

  // Register the frame settings
  logic [15:0] gain;
  logic [15:0] saturation;
  logic [23:0] clip_level;
  logic [2:0]  settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= 16'd0;
      saturation <= 16'd0;
    end else begin
      gain <= cfg_gain;
      saturation <= cfg_sat_level;
    end
  end

  // Take words once CLIP has passed the settings register and the gain multiply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (settle != 3'd5) begin
      settle <= settle + 3'd1;
    end
  end

  assign ready = (settle == 3'd5);

  // Unpack region words

  logic         word_valid;
  logic [127:0] word_data;
  logic [4:0]   word_row;
  logic [2:0]   word_column;
  logic         word_buffer;
  logic         word_clk;

  // Write the reference store from the input register
  hdr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_region | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_data <= 128'd0;
      word_row <= 5'd0;
      word_column <= 3'd0;
      word_buffer <= 1'b0;
    end else begin
      word_data <= in_data;
      word_row <= region_row;
      word_column <= region_column;
      word_buffer <= fill_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take_region;
    end
  end

  assign ref_we = word_valid;
  assign ref_buffer = word_buffer;
  assign ref_addr = {word_row, word_column};
  assign ref_wdata = word_data;

  // Unpack (m << e) mod 2^24 and clip at CLIP
  logic        pixel_valid;
  logic [23:0] unpacked [8];
  logic [23:0] pixel_value [8];
  logic [4:0]  pixel_row;
  logic [2:0]  pixel_column;
  logic        pixel_buffer;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      unpacked[i] = {9'd0, word_data[15 * i +: 15]} << word_data[124:120];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        pixel_value[i] <= 24'd0;
      end
      pixel_row <= 5'd0;
      pixel_column <= 3'd0;
      pixel_buffer <= 1'b0;
    end else begin
      pixel_valid <= word_valid;
      for (int i = 0; i < 8; i++) begin
        pixel_value[i] <= (unpacked[i] > clip_level) ? clip_level : unpacked[i];
      end
      pixel_row <= word_row;
      pixel_column <= word_column;
      pixel_buffer <= word_buffer;
    end
  end

  // Sum quads through a one-row line buffer. The sum register heads an
  // eight-word shift register, so an odd row meets the even row's pair sums
  // of the same word at its tail.
  logic        quad_fresh;
  logic [25:0] quad_sum [4];
  logic [24:0] region_line [7][4];
  logic        quad_odd;
  logic [3:0]  quad_luma_row;
  logic [2:0]  quad_column;
  logic        quad_buffer;
  logic        quad_clk;

  hdr_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (pixel_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        quad_sum[k] <= 26'd0;
        for (int i = 0; i < 7; i++) begin
          region_line[i][k] <= 25'd0;
        end
      end
      quad_odd <= 1'b0;
      quad_luma_row <= 4'd0;
      quad_column <= 3'd0;
      quad_buffer <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        quad_sum[k] <= 26'(pixel_value[2 * k]) + 26'(pixel_value[2 * k + 1])
                     + (pixel_row[0] ? 26'(region_line[6][k]) : 26'd0);
        region_line[0][k] <= quad_sum[k][24:0];
        for (int i = 1; i < 7; i++) begin
          region_line[i][k] <= region_line[i - 1][k];
        end
      end
      quad_odd <= pixel_row[0];
      quad_luma_row <= pixel_row[4:1];
      quad_column <= pixel_column;
      quad_buffer <= pixel_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_fresh <= 1'b0;
    end else begin
      quad_fresh <= pixel_valid;
    end
  end

  // Find the leading one of each quad sum
  logic        lead_valid;
  logic [25:0] lead_sum [4];
  logic [4:0]  lead_position [4];
  logic [3:0]  lead_luma_row;
  logic [2:0]  lead_column;
  logic        lead_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        lead_sum[k] <= 26'd0;
        lead_position[k] <= 5'd0;
      end
      lead_luma_row <= 4'd0;
      lead_column <= 3'd0;
      lead_buffer <= 1'b0;
    end else begin
      lead_valid <= quad_fresh & quad_odd;
      for (int k = 0; k < 4; k++) begin
        lead_sum[k] <= quad_sum[k];
        lead_position[k] <= leading_one(quad_sum[k]);
      end
      lead_luma_row <= quad_luma_row;
      lead_column <= quad_column;
      lead_buffer <= quad_buffer;
    end
  end

  // Pack the log-luma of two region words into a plane word
  logic [31:0] region_luma;
  logic [31:0] region_half;
  logic        region_write;
  logic [5:0]  region_write_addr;
  logic [63:0] region_write_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      region_luma[8 * k +: 8] = log_luma(lead_sum[k], lead_position[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_half <= 32'd0;
    end else if (lead_valid & ~lead_column[0]) begin
      region_half <= region_luma;
    end
  end

  assign region_write = lead_valid & lead_column[0];
  assign region_write_addr = {lead_luma_row, lead_column[2:1]};
  assign region_write_data = {region_luma, region_half};

  // Convert raw words

  logic [127:0] queue_data [QUEUE_DEPTH];
  logic         queue_buffer [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [3:0]   queue_read;
  logic [127:0] queue_head;
  logic         queue_head_buffer;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic [2:0]   queue_count_stay;
  logic [2:0]   queue_count_grow;
  logic         queue_room;
  logic         queue_half;
  logic         drain;
  logic         drain_word;
  logic [63:0]  drain_data;
  logic [6:0]   drain_addr;

  // Drain the raw word queue one 64-bit half a cycle
  always_comb begin
    queue_head = 128'd0;
    queue_head_buffer = 1'b0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_head = queue_head | (queue_data[slot] & {128{queue_read[slot]}});
      queue_head_buffer = queue_head_buffer | (queue_buffer[slot] & queue_read[slot]);
    end
  end

  // Yield the raw tile port to a read of the merge in the same buffer
  assign drain = (queue_count != 3'd0) & ~(raw_read & (queue_head_buffer == merge_buffer));
  assign drain_word = drain & queue_half;
  assign drain_data = queue_half ? queue_head[127:64] : queue_head[63:0];

  // Count with and without a word taken in this cycle, so that the link
  // handshake only selects
  assign queue_count_stay = queue_count - {2'd0, drain_word};
  assign queue_count_grow = queue_count_stay + 3'd1;
  assign queue_count_next = take_raw ? queue_count_grow : queue_count_stay;
  assign queue_room = take_raw ? (queue_count_grow < 3'(QUEUE_DEPTH)) : (queue_count_stay < 3'(QUEUE_DEPTH));

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_clk;

    hdr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((take_raw & (queue_write == 2'(slot))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    logic [127:0] slot_data;
    logic         slot_buffer;

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_data <= 128'd0;
        slot_buffer <= 1'b0;
      end else begin
        slot_data <= in_data;
        slot_buffer <= fill_buffer;
      end
    end

    assign queue_data[slot] = slot_data;
    assign queue_buffer[slot] = slot_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 4'b0001;
      queue_count <= 3'd0;
      queue_half <= 1'b0;
      drain_addr <= 7'd0;
      in_ready_q <= 1'b0;
    end else begin
      if (take_raw) begin
        queue_write <= queue_write + 2'd1;
      end
      if (drain) begin
        queue_half <= ~queue_half;
        drain_addr <= drain_addr + 7'd1;
      end
      if (drain_word) begin
        queue_read <= {queue_read[2:0], queue_read[3]};
      end
      queue_count <= queue_count_next;
      in_ready_q <= ready & queue_room
                    & ~(take_descriptor ? wait_first : (accept ? wait_after : wait_stay));
    end
  end

  // Write the raw tile from the queue head
  assign raw_we = drain;
  assign raw_buffer = queue_head_buffer;
  assign raw_addr = drain_addr;
  assign raw_wdata = drain_data;

  // Clip the raw pixel at SAT_LEVEL before the gain multiply, which gives
  // min(C, CLIP) because the product grows with p. A cycle without a raw half
  // multiplies SAT_LEVEL itself, which refreshes CLIP.
  logic        clipped_valid;
  logic [15:0] clipped_pixel [4];
  logic [6:0]  clipped_addr;
  logic        clipped_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clipped_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        clipped_pixel[i] <= 16'd0;
      end
      clipped_addr <= 7'd0;
      clipped_buffer <= 1'b0;
    end else begin
      clipped_valid <= drain;
      for (int i = 0; i < 4; i++) begin
        if (drain & (drain_data[16 * i +: 16] < saturation)) begin
          clipped_pixel[i] <= drain_data[16 * i +: 16];
        end else begin
          clipped_pixel[i] <= saturation;
        end
      end
      clipped_addr <= drain_addr;
      clipped_buffer <= queue_head_buffer;
    end
  end

  // Form the gain product terms
  logic        product_valid;
  logic [55:0] product_terms [4];
  logic [6:0]  product_addr;
  logic        product_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        product_terms[i] <= 56'd0;
      end
      product_addr <= 7'd0;
      product_buffer <= 1'b0;
    end else begin
      product_valid <= clipped_valid;
      for (int i = 0; i < 4; i++) begin
        product_terms[i] <= gain_terms(clipped_pixel[i], gain);
      end
      product_addr <= clipped_addr;
      product_buffer <= clipped_buffer;
    end
  end

  // Add the gain product terms
  logic        normal_valid;
  logic [23:0] normal_pixel [4];
  logic [6:0]  normal_addr;
  logic        normal_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        normal_pixel[i] <= 24'd0;
      end
      normal_addr <= 7'd0;
      normal_buffer <= 1'b0;
    end else begin
      normal_valid <= product_valid;
      for (int i = 0; i < 4; i++) begin
        normal_pixel[i] <= gain_sum(product_terms[i]);
      end
      normal_addr <= product_addr;
      normal_buffer <= product_buffer;
    end
  end

  // Keep CLIP = (SAT_LEVEL * GAIN) >> 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_level <= 24'd0;
    end else if (~normal_valid) begin
      clip_level <= normal_pixel[0];
    end
  end

  // Sum raw quads through the line buffer, eight halves a row
  logic        raw_quad_fresh;
  logic [25:0] raw_quad_sum [2];
  logic [24:0] raw_line [7][2];
  logic [6:0]  raw_quad_addr;
  logic        raw_quad_buffer;
  logic        raw_quad_clk;

  hdr_clock_gate u_raw_quad_gate (
    .clk         (clk),
    .enable      (normal_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (raw_quad_clk)
  );

  always_ff @(posedge raw_quad_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        raw_quad_sum[k] <= 26'd0;
        for (int i = 0; i < 7; i++) begin
          raw_line[i][k] <= 25'd0;
        end
      end
      raw_quad_addr <= 7'd0;
      raw_quad_buffer <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        raw_quad_sum[k] <= 26'(normal_pixel[2 * k]) + 26'(normal_pixel[2 * k + 1])
                    + (normal_addr[3] ? 26'(raw_line[6][k]) : 26'd0);
        raw_line[0][k] <= raw_quad_sum[k][24:0];
        for (int i = 1; i < 7; i++) begin
          raw_line[i][k] <= raw_line[i - 1][k];
        end
      end
      raw_quad_addr <= normal_addr;
      raw_quad_buffer <= normal_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_quad_fresh <= 1'b0;
    end else begin
      raw_quad_fresh <= normal_valid;
    end
  end

  // Find the leading one of each raw quad sum
  logic        raw_lead_valid;
  logic [25:0] raw_lead_sum [2];
  logic [4:0]  raw_lead_position [2];
  logic [5:0]  raw_lead_addr;
  logic        raw_lead_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_lead_valid <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        raw_lead_sum[k] <= 26'd0;
        raw_lead_position[k] <= 5'd0;
      end
      raw_lead_addr <= 6'd0;
      raw_lead_buffer <= 1'b0;
    end else begin
      raw_lead_valid <= raw_quad_fresh & raw_quad_addr[3];
      for (int k = 0; k < 2; k++) begin
        raw_lead_sum[k] <= raw_quad_sum[k];
        raw_lead_position[k] <= leading_one(raw_quad_sum[k]);
      end
      raw_lead_addr <= {raw_quad_addr[6:4], raw_quad_addr[2:0]};
      raw_lead_buffer <= raw_quad_buffer;
    end
  end

  // Pack the log-luma of four halves into a plane word
  logic [15:0] raw_luma;
  logic [47:0] raw_part;
  logic        raw_write;
  logic [3:0]  raw_write_addr;
  logic [63:0] raw_write_data;

  assign raw_luma = {log_luma(raw_lead_sum[1], raw_lead_position[1]), log_luma(raw_lead_sum[0], raw_lead_position[0])};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_part <= 48'd0;
    end else if (raw_lead_valid) begin
      raw_part <= {raw_luma, raw_part[47:16]};
    end
  end

  assign raw_write = raw_lead_valid & (raw_lead_addr[1:0] == 2'd3);
  assign raw_write_addr = {raw_lead_addr[5:3], raw_lead_addr[2]};
  assign raw_write_data = {raw_luma, raw_part};

  // Write the search plane. Region luma rows 8 to 15 leave at most one word
  // every four cycles: the search of block 0 reads the same buffer while they
  // arrive, and a row of the search needs three reads in its four cycles, so
  // spaced writes cost it nothing where a burst of four would stall it. Rows 0
  // to 7 go at once, because block 0 waits for them. Raw writes come at most
  // every fourth cycle and wait at most one. Region addresses count from word
  // 0 of the plane and raw addresses from word 64.

  logic        region_valid [2];
  logic [5:0]  region_addr [2];
  logic [63:0] region_data [2];
  logic        region_buffer [2];
  logic [1:0]  region_spacing;
  logic        region_issue;
  logic        held_valid;
  logic [3:0]  held_addr;
  logic [63:0] held_data;
  logic        held_buffer;
  logic        raw_request;
  logic [3:0]  raw_request_addr;
  logic [63:0] raw_request_data;
  logic        raw_request_buffer;

  assign region_issue = region_valid[0] & ((region_spacing == 2'd0) | ~region_addr[0][5]);
  assign raw_request = held_valid | raw_write;
  assign raw_request_addr = held_valid ? held_addr : raw_write_addr;
  assign raw_request_data = held_valid ? held_data : raw_write_data;
  assign raw_request_buffer = held_valid ? held_buffer : raw_lead_buffer;

  // Queue two region writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        region_valid[i] <= 1'b0;
        region_addr[i] <= 6'd0;
        region_data[i] <= 64'd0;
        region_buffer[i] <= 1'b0;
      end
      region_spacing <= 2'd0;
    end else begin
      if (region_issue) begin
        region_valid[0] <= region_valid[1] | region_write;
        region_addr[0] <= region_valid[1] ? region_addr[1] : region_write_addr;
        region_data[0] <= region_valid[1] ? region_data[1] : region_write_data;
        region_buffer[0] <= region_valid[1] ? region_buffer[1] : lead_buffer;
        region_valid[1] <= region_valid[1] & region_write;
        region_addr[1] <= region_write_addr;
        region_data[1] <= region_write_data;
        region_buffer[1] <= lead_buffer;
      end else if (region_write) begin
        if (region_valid[0]) begin
          region_valid[1] <= 1'b1;
          region_addr[1] <= region_write_addr;
          region_data[1] <= region_write_data;
          region_buffer[1] <= lead_buffer;
        end else begin
          region_valid[0] <= 1'b1;
          region_addr[0] <= region_write_addr;
          region_data[0] <= region_write_data;
          region_buffer[0] <= lead_buffer;
        end
      end
      if (region_issue) begin
        region_spacing <= 2'd3;
      end else if (region_spacing != 2'd0) begin
        region_spacing <= region_spacing - 2'd1;
      end
    end
  end

  // Load the plane write register, region first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_we <= 1'b0;
      plane_buffer <= 1'b0;
      plane_addr <= 7'd0;
      plane_wdata <= 64'd0;
      held_valid <= 1'b0;
      held_addr <= 4'd0;
      held_data <= 64'd0;
      held_buffer <= 1'b0;
    end else begin
      if (region_issue) begin
        plane_we <= 1'b1;
        plane_buffer <= region_buffer[0];
        plane_addr <= {1'b0, region_addr[0]};
        plane_wdata <= region_data[0];
        held_valid <= raw_request;
        held_addr <= raw_request_addr;
        held_data <= raw_request_data;
        held_buffer <= raw_request_buffer;
      end else begin
        plane_we <= raw_request;
        plane_buffer <= raw_request_buffer;
        plane_addr <= {3'b100, raw_request_addr};
        plane_wdata <= raw_request_data;
        held_valid <= held_valid & raw_write;
        held_addr <= raw_write_addr;
        held_data <= raw_write_data;
        held_buffer <= raw_lead_buffer;
      end
    end
  end

  // Count each buffer's progress as the plane writes land; the buffer's next
  // descriptor clears it before its own writes come

  logic last_region_word;
  logic last_raw_word;

  assign last_region_word = plane_we & ~plane_addr[6] & (plane_addr[1:0] == 2'd3);
  assign last_raw_word = plane_we & plane_addr[6] & plane_addr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_rows_a <= 5'd0;
      luma_rows_b <= 5'd0;
      raw_rows_a <= 4'd0;
      raw_rows_b <= 4'd0;
    end else begin
      if (desc_valid & ~desc_buffer) begin
        luma_rows_a <= 5'd0;
        raw_rows_a <= 4'd0;
      end else if (~plane_buffer) begin
        luma_rows_a <= luma_rows_a + {4'd0, last_region_word};
        raw_rows_a <= raw_rows_a + {3'd0, last_raw_word};
      end
      if (desc_valid & desc_buffer) begin
        luma_rows_b <= 5'd0;
        raw_rows_b <= 4'd0;
      end else if (plane_buffer) begin
        luma_rows_b <= luma_rows_b + {4'd0, last_region_word};
        raw_rows_b <= raw_rows_b + {3'd0, last_raw_word};
      end
    end
  end

  assign busy = accept | desc_valid | word_valid | pixel_valid | quad_fresh | lead_valid
                | (queue_count != 3'd0) | clipped_valid | product_valid | normal_valid | raw_quad_fresh | raw_lead_valid
                | region_valid[0] | held_valid | plane_we;

  // Arm the checks once a reset has lasted four cycles
  // A gate-level run at the top starts from random state, in which the
  // reset register can read low for a cycle or two before any reset.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_cycles <= rst_n ? 3'd0 : reset_cycles + 3'd1;
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that a held raw write drains before the next arrives and that the
  // region queue never overflows
  held_drains : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(held_valid & raw_write & region_issue));
  region_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(region_valid[1] & region_write & ~region_issue));

endmodule
