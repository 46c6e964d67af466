// Warped reference read

module hdr_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         merge_start,
  input  logic [7:0]   merge_rox,
  input  logic [7:0]   merge_roy,
  input  logic [1:0]   vec_valid,
  input  logic [7:0]   vec0_x,
  input  logic [7:0]   vec0_y,
  input  logic [7:0]   vec1_x,
  input  logic [7:0]   vec1_y,
  input  logic         group_credit,
  output logic         group_issue,
  output logic         block_entry,
  output logic         block_reading,
  output logic [3:0]   rows_read,
  output logic         ref_read_soon,
  output logic         ref_re,
  output logic [7:0]   ref_addr,
  input  logic [127:0] ref_rdata,
  output logic         raw_fetch,
  output logic [3:0]   raw_row,
  output logic [1:0]   raw_group,
  output logic         aligned_valid,
  output logic [23:0]  aligned_pixel,
  output logic         aligned_block
);

  logic        active;
  logic [5:0]  group_count;
  logic [2:0]  spacing;
  logic        issue;
  logic        block;
  logic [7:0]  vector_x;
  logic [7:0]  vector_y;
  logic [7:0]  column_start;
  logic [7:0]  row_start;
  logic [5:0]  read_stage;
  logic [1:0]  offset;
  logic        second_read;
  logic        issued_block;
  logic        issued_row_end;
  logic        row_read;
  logic [14:0] mantissa [8];
  logic [4:0]  exponent_first;
  logic [4:0]  exponent_second;
  logic [7:0]  from_second;
  logic [7:0]  field_load;
  logic [7:0]  field_clk;
  logic [14:0] rotated [8];
  logic [23:0] unpacked [8];
  logic [23:0] group_pixels [8];
  logic        group_fresh;
  logic [3:0]  pixels_left;
  logic        group_shift;
  logic        group_enable;
  logic        group_clk;

  // Count groups by block, tile row and word
  assign block = group_count[5];

  // Issue a group every eight cycles against a credit
  assign issue = active & (spacing == 3'd0) & vec_valid[block] & group_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group_count <= 6'd0;
      spacing <= 3'd0;
    end else begin
      if (merge_start) begin
        active <= 1'b1;
        group_count <= 6'd0;
      end else if (issue) begin
        active <= (group_count != 6'd63);
        group_count <= group_count + 6'd1;
      end
      if (issue) begin
        spacing <= 3'd7;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  // Locate the group in the region
  assign vector_x = block ? vec1_x : vec0_x;
  assign vector_y = block ? vec1_y : vec0_y;
  assign column_start = {2'b00, group_count[5], group_count[0], 3'b000} + vector_x - merge_rox;
  assign row_start = {4'b0000, group_count[4:1]} + vector_y - merge_roy;

  // Address the first word, then the next one if the group straddles both
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_re <= 1'b0;
      ref_addr <= 8'd0;
      read_stage <= 6'd0;
      offset <= 2'd0;
      second_read <= 1'b0;
      issued_block <= 1'b0;
      issued_row_end <= 1'b0;
    end else begin
      read_stage <= {read_stage[4:0], issue};
      if (issue) begin
        ref_re <= 1'b1;
        ref_addr <= {row_start[4:0], column_start[5:3]};
        offset <= column_start[2:1];
        second_read <= (column_start[2:1] != 2'd0);
        issued_block <= block;
        issued_row_end <= group_count[0];
      end else if (read_stage[0]) begin
        ref_re <= second_read;
        ref_addr <= ref_addr + 8'd1;
      end else begin
        ref_re <= 1'b0;
      end
    end
  end

  assign group_issue = read_stage[0];

  // Count the tile rows that block 1 has finished reading. The last read of a
  // row is the raw read five cycles after the issue of its second group, so a
  // row counts as read six cycles after that issue.
  assign block_entry = issue & (group_count == 6'd32);
  assign row_read = read_stage[5] & issued_block & issued_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_reading <= 1'b0;
      rows_read <= 4'd0;
    end else if (block_entry) begin
      block_reading <= 1'b1;
      rows_read <= 4'd0;
    end else if (row_read) begin
      rows_read <= rows_read + 4'd1;
      if (rows_read == 4'd15) begin
        block_reading <= 1'b0;
      end
    end
  end

  // Flag a possible reference read two cycles ahead: an issue in the next
  // cycle reads in the cycle after, and an issue in this cycle reads again
  // then if its group straddles two words. The straddle is registered a cycle
  // early, which holds because a group does not change until it issues. The
  // flag serves only block 1, whose vector is known, so a group at zero
  // spacing issues unless it waits for a credit.
  logic next_straddles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_straddles <= 1'b0;
    end else begin
      next_straddles <= (column_start[2:1] != 2'd0);
    end
  end

  assign ref_read_soon = active & ((spacing == 3'd1) | ((spacing == 3'd0) & (next_straddles | ~group_credit)));

  // Start the raw reads with the issue, two cycles ahead, because the gain multiply comes before the reference is needed
  assign raw_fetch = issue;
  assign raw_row = group_count[4:1];
  assign raw_group = {group_count[5], group_count[0]};

  // Rotate the word so that pixel i of the group sits in field i
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[i] = ref_rdata[15 * ((i + 2 * offset) % 8) +: 15];
      from_second[i] = (i + 2 * offset) >= 8;
    end
  end

  // Capture at the macro outputs, one clock gate a pixel field
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      field_load[i] = read_stage[1] | (read_stage[2] & second_read & from_second[i]);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : field
    hdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (field_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clk[i])
    );

    logic [14:0] captured;

    always_ff @(posedge field_clk[i]) begin
      if (!rst_n) begin
        captured <= 15'd0;
      end else begin
        captured <= rotated[i];
      end
    end

    assign mantissa[i] = captured;
  end

  // Keep the exponents with fields 0 and 7, which take only the first word and the last word read
  always_ff @(posedge field_clk[0]) begin
    if (!rst_n) begin
      exponent_first <= 5'd0;
    end else begin
      exponent_first <= ref_rdata[124:120];
    end
  end

  always_ff @(posedge field_clk[7]) begin
    if (!rst_n) begin
      exponent_second <= 5'd0;
    end else begin
      exponent_second <= ref_rdata[124:120];
    end
  end

  // Unpack modulo 2^24
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (from_second[i]) begin
        unpacked[i] = {9'd0, mantissa[i]} << exponent_second;
      end else begin
        unpacked[i] = {9'd0, mantissa[i]} << exponent_first;
      end
    end
  end

  // Load the aligned group and shift out a pixel a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_fresh <= 1'b0;
      pixels_left <= 4'd0;
      aligned_block <= 1'b0;
    end else begin
      group_fresh <= read_stage[3];
      if (read_stage[3]) begin
        pixels_left <= 4'd8;
        aligned_block <= issued_block;
      end else if (group_shift) begin
        pixels_left <= pixels_left - 4'd1;
      end
    end
  end

  assign group_shift = (pixels_left != 4'd0);
  assign group_enable = read_stage[3] | group_shift;

  hdr_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        group_pixels[i] <= 24'd0;
      end
    end else if (read_stage[3]) begin
      for (int i = 0; i < 8; i++) begin
        group_pixels[i] <= unpacked[i];
      end
    end else begin
      for (int i = 0; i < 7; i++) begin
        group_pixels[i] <= group_pixels[i + 1];
      end
    end
  end

  assign aligned_valid = group_shift;
  assign aligned_pixel = group_pixels[0];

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

  // Check the read bound of four cycles
  read_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $past(read_stage[0], 4) |-> group_fresh);

  // Check that the winner lies inside the region
  region_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) issue |-> (column_start <= 8'd56) && (row_start <= 8'd31) && !column_start[0]);

endmodule
