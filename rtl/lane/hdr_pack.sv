// Block floating point packer and result link

module hdr_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         merge_start,
  input  logic         cfg_first_frame,
  input  logic [7:0]   vec0_x,
  input  logic [7:0]   vec0_y,
  input  logic [15:0]  vec0_sad,
  input  logic [7:0]   vec1_x,
  input  logic [7:0]   vec1_y,
  input  logic [15:0]  vec1_sad,
  input  logic         group_issue,
  output logic         group_credit,
  input  logic         blended_valid,
  input  logic [23:0]  blended_value,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_kind,
  output logic         merge_done,
  output logic         merge_busy
);

  // Four entries cover every group in flight, so out_ready never stalls the pipeline.
  localparam int QUEUE_DEPTH = 4;
  localparam int RING_DEPTH = QUEUE_DEPTH - 1;

  logic [2:0]   pixel_index;
  logic         or_clk;
  logic [23:0]  group_or;
  logic [23:0]  group_or_next;
  logic [3:0]   exponent_next;
  logic [3:0]   exponent;
  logic         line_busy;
  logic         line_clk;
  logic [23:0]  delay_line [8];
  logic [7:0]   delay_valid;
  logic [23:0]  value;
  logic [15:0]  shifted;
  logic         saturated;
  logic [14:0]  mantissa;
  logic         collect_clk;
  logic [2:0]   round_index;
  logic [14:0]  collected [7];
  logic         word_push;
  logic [123:0] word;
  logic         first_frame;
  logic [63:0]  record;
  logic [6:0]   tile_words;
  logic         record_sent;
  logic         record_push;
  logic         push;
  logic [123:0] push_data;
  logic         pop;
  logic         head_free;
  logic         head_load;
  logic         head_clk;
  logic [123:0] head_data;
  logic         ring_empty;
  logic         take_ring;
  logic         bypass;
  logic         ring_push;
  logic [RING_DEPTH-1:0] ring_clk;
  logic [123:0] ring_data [RING_DEPTH];
  logic         ring_kind [RING_DEPTH];
  logic [1:0]   ring_write;
  logic [1:0]   ring_read;
  logic [1:0]   ring_count;
  logic [2:0]   credit_count;

  // Count the pixels of a group and take its exponent with the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_index <= 3'd0;
      exponent <= 4'd0;
    end else if (blended_valid) begin
      pixel_index <= pixel_index + 3'd1;
      if (pixel_index == 3'd7) begin
        exponent <= exponent_next;
      end
    end
  end

  // Take the OR of the group for its largest magnitude
  assign group_or_next = (pixel_index == 3'd0) ? blended_value : (group_or | blended_value);

  always_comb begin
    exponent_next = 4'd0;
    for (int b = 15; b < 24; b++) begin
      if (group_or_next[b]) begin
        exponent_next = 4'(b - 14);
      end
    end
  end

  hdr_clock_gate u_or_gate (
    .clk         (clk),
    .enable      (blended_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (or_clk)
  );

  always_ff @(posedge or_clk) begin
    if (!rst_n) begin
      group_or <= 24'd0;
    end else begin
      group_or <= group_or_next;
    end
  end

  // Hold each value eight cycles, until its group exponent is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 8'd0;
    end else begin
      delay_valid <= {delay_valid[6:0], blended_valid};
    end
  end

  assign line_busy = blended_valid | (delay_valid != 8'd0);

  hdr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        delay_line[k] <= 24'd0;
      end
    end else begin
      delay_line[0] <= blended_value;
      for (int k = 1; k < 8; k++) begin
        delay_line[k] <= delay_line[k - 1];
      end
    end
  end

  // Round to nearest and saturate at 32,767
  assign value = delay_line[7];
  assign shifted = 16'({value, 1'b0} >> exponent);
  assign saturated = (shifted == 16'hFFFF);
  assign mantissa = saturated ? 15'h7FFF : (shifted[15:1] + {14'd0, shifted[0]});

  // Collect the mantissas of a word
  hdr_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (delay_valid[7] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (!rst_n) begin
      round_index <= 3'd0;
      for (int i = 0; i < 7; i++) begin
        collected[i] <= 15'd0;
      end
    end else begin
      round_index <= round_index + 3'd1;
      for (int i = 0; i < 6; i++) begin
        collected[i] <= collected[i + 1];
      end
      collected[6] <= mantissa;
    end
  end

  assign word_push = delay_valid[7] & (round_index == 3'd7);
  assign word = {exponent, mantissa, collected[6], collected[5], collected[4], collected[3], collected[2], collected[1], collected[0]};

  // Queue the vector record after the 64 words
  assign record = first_frame ? 64'd0 : {vec1_sad, vec1_y, vec1_x, vec0_sad, vec0_y, vec0_x};
  assign record_push = merge_busy & (tile_words == 7'd64) & ~record_sent & (credit_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_frame <= 1'b0;
      tile_words <= 7'd0;
      record_sent <= 1'b0;
      merge_busy <= 1'b0;
    end else begin
      first_frame <= cfg_first_frame;
      if (merge_start) begin
        tile_words <= 7'd0;
        record_sent <= 1'b0;
      end else begin
        if (word_push) begin
          tile_words <= tile_words + 7'd1;
        end
        if (record_push) begin
          record_sent <= 1'b1;
        end
      end
      if (merge_start) begin
        merge_busy <= 1'b1;
      end else if (merge_done) begin
        merge_busy <= 1'b0;
      end
    end
  end

  // Queue words in a head register and a ring behind it
  assign push = word_push | record_push;
  assign push_data = word_push ? word : {60'd0, record};
  assign pop = out_valid & out_ready;
  assign head_free = pop | ~out_valid;
  assign ring_empty = (ring_count == 2'd0);
  assign take_ring = head_free & ~ring_empty;
  assign bypass = head_free & ring_empty & push;
  assign ring_push = push & ~bypass;
  assign head_load = take_ring | bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ring_write <= 2'd0;
      ring_read <= 2'd0;
      ring_count <= 2'd0;
    end else begin
      if (head_free) begin
        out_valid <= ~ring_empty | push;
      end
      if (ring_push) begin
        ring_write <= (ring_write == 2'(RING_DEPTH - 1)) ? 2'd0 : ring_write + 2'd1;
      end
      if (take_ring) begin
        ring_read <= (ring_read == 2'(RING_DEPTH - 1)) ? 2'd0 : ring_read + 2'd1;
      end
      ring_count <= ring_count + {1'b0, ring_push} - {1'b0, take_ring};
    end
  end

  // Load the head register
  // out_ready reaches only clock gate enables, never a data multiplexer, so its fan-out stays small.
  hdr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= 124'd0;
      out_kind <= 1'b0;
    end else if (ring_empty) begin
      head_data <= push_data;
      out_kind <= record_push;
    end else begin
      head_data <= ring_data[ring_read];
      out_kind <= ring_kind[ring_read];
    end
  end

  assign out_data = {4'd0, head_data};
  assign merge_done = pop & out_kind;

  // Write ring entries behind their own clock gates
  for (genvar k = 0; k < RING_DEPTH; k++) begin : ring
    logic [123:0] entry_data;
    logic         entry_kind;

    hdr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ring_push & (ring_write == 2'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[k])
    );

    always_ff @(posedge ring_clk[k]) begin
      if (!rst_n) begin
        entry_data <= 124'd0;
        entry_kind <= 1'b0;
      end else begin
        entry_data <= push_data;
        entry_kind <= record_push;
      end
    end

    assign ring_data[k] = entry_data;
    assign ring_kind[k] = entry_kind;
  end

  // Count credits for the free entries not yet promised
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 3'(QUEUE_DEPTH);
    end else begin
      credit_count <= credit_count - {2'd0, group_issue} - {2'd0, record_push} + {2'd0, pop};
    end
  end

  assign group_credit = (credit_count != 3'd0);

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

  // Check that no word finds the queue full
  queue_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(ring_push & ~take_ring & (ring_count == 2'(RING_DEPTH))));

endmodule
