// Block search engine

module hdr_sad #(
  parameter int SAD_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [7:0]  cfg_motion_penalty,
  input  logic        cfg_first_frame,

  input  logic        job_valid,
  output logic        job_take,
  input  logic        job_buffer,
  input  logic        job_block,
  input  logic [7:0]  job_px,
  input  logic [7:0]  job_py,
  input  logic [7:0]  job_rox,
  input  logic [7:0]  job_roy,

  input  logic [4:0]  luma_rows_a,
  input  logic [4:0]  luma_rows_b,
  input  logic [3:0]  raw_rows_a,
  input  logic [3:0]  raw_rows_b,

  input  logic        fill_we,
  input  logic        fill_buffer,

  output logic        plane_re,
  output logic        plane_buffer,
  output logic [6:0]  plane_addr,
  input  logic [63:0] plane_rdata,

  output logic        result_valid,
  output logic        result_buffer,
  output logic        result_block,
  output logic [7:0]  result_vx,
  output logic [7:0]  result_vy,
  output logic [15:0] result_sad
);

  // Size the candidate groups and the window
  localparam int CANDIDATES = SAD_WIDTH / 8;
  localparam int GROUPS = (16 + CANDIDATES - 1) / CANDIDATES;
  localparam int WINDOW = CANDIDATES + 7;
  localparam int LEVELS = $clog2(CANDIDATES);
  localparam int TREE = 1 << LEVELS;
  localparam int STEP = (CANDIDATES % 4 == 0) ? 4 : 2;
  localparam int SHIFT_BITS = $clog2(32 / STEP + 1);
  localparam int UNITS = (1 << SHIFT_BITS) + (WINDOW + STEP - 1) / STEP;
  localparam logic [15:0] NO_MATCH = 16'hFFFF;

  // Read one plane word a cycle, a block row ahead of the compare. A row
  // reads only the words that its in-frame candidates can touch, three for an
  // unclamped region, which leaves room for the unpacker's writes. The block's
  // raw luma rows are read into the raw row bank ahead of the first pass as
  // they are written, while the bank is free and no row can start; a row of
  // the first pass reads any raw row still missing after its region words.

  logic              read_active;
  logic              read_buffer;
  logic              read_block;
  logic [7:0]        read_px;
  logic [7:0]        read_py;
  logic signed [6:0] read_base;
  logic [1:0]        read_word_first;
  logic [1:0]        read_word_last;
  logic [2:0]        read_pass;
  logic [2:0]        read_pass_last;
  logic              read_pass_first;
  logic [3:0]        read_pass_row;
  logic [2:0]        read_row;
  logic [1:0]        read_word;
  logic              read_raw_slot;
  logic              read_raw_ahead;
  logic [3:0]        read_raw_loaded;
  logic              read_row_open;
  logic [3:0]        raw_rows;
  logic              raw_ahead;
  logic              row_issue;
  logic              raw_read;
  logic [2:0]        raw_index;

  logic              stall;
  logic              pass_ready;
  logic              issue;
  logic              granted;
  logic              row_start;
  logic              row_end;
  logic              block_end;
  logic [4:0]        rows_written;

  logic              next_busy;
  logic              next_issued;
  logic              next_raw_ready;
  logic              next_move;
  logic [63:0]       next_word [4];
  logic [63:0]       next_now [4];
  logic              next_buffer;
  logic              next_block;
  logic [2:0]        next_pass;
  logic [2:0]        next_row;
  logic              next_pass_first;
  logic              next_pass_last;
  logic signed [6:0] next_base;
  logic [7:0]        next_px;
  logic [7:0]        next_py;

  logic              return_row;
  logic              return_raw;
  logic [1:0]        return_word;
  logic [2:0]        return_raw_row;

  logic              compare_valid;
  logic              compare_free;
  logic [1:0]        compare_group;

  // Work out the job's geometry in the cycle after it is taken
  logic              read_prepared;
  logic [7:0]        read_rox;
  logic [7:0]        read_roy;
  logic signed [9:0] job_column;
  logic signed [9:0] job_line;
  logic signed [6:0] job_base;
  logic signed [5:0] job_row0;
  logic [2:0]        job_pass_first;
  logic [2:0]        job_pass_last;
  logic [1:0]        job_word_first;
  logic [1:0]        job_word_last;
  logic [3:0]        job_pass_row;
  logic signed [6:0] job_base_end;

  always_comb begin
    job_column = {9'd0, read_block} * 10'sd16 + 10'(signed'(read_px)) - 10'sd16 - 10'(signed'(read_rox));
    job_line = 10'(signed'(read_py)) - 10'sd8 - 10'(signed'(read_roy));
    job_base = 7'(job_column >>> 1);
    job_row0 = 6'(job_line >>> 1);
    job_pass_first = (job_row0 < 0) ? 3'(-job_row0) : 3'd0;
    job_pass_last = (job_row0 > 6'sd1) ? 3'(6'sd8 - job_row0) : 3'd7;
    job_pass_row = (job_row0 < 0) ? 4'd0 : 4'(job_row0);
    job_base_end = job_base + 7'sd22;
    job_word_first = (job_base < 0) ? 2'd0 : job_base[4:3];
    job_word_last = (job_base_end > 7'sd31) ? 2'd3 : job_base_end[4:3];
  end

  // Start a pass once the unpacker has written its rows, which stay written
  // until the tile's buffer is released
  assign rows_written = read_buffer ? luma_rows_b : luma_rows_a;
  assign pass_ready = (rows_written >= {1'b0, read_pass_row} + 5'd8);
  assign raw_rows = read_buffer ? raw_rows_b : raw_rows_a;

  // Yield to a write of the same buffer
  assign stall = fill_we & (fill_buffer == read_buffer);

  // Start a row once the next-row register is free or moves in this cycle;
  // read a raw row ahead of the first pass only while the last block no
  // longer needs the bank
  assign row_issue = (read_raw_slot ? (raw_rows > {1'b0, read_row}) : pass_ready)
                     & (read_row_open | ~next_busy | next_move);
  assign raw_ahead = read_raw_ahead & ~pass_ready & ~next_busy & (raw_rows > read_raw_loaded)
                     & ~read_raw_loaded[3];
  assign issue = read_active & read_prepared & (row_issue | raw_ahead);
  assign granted = issue & ~stall;
  assign raw_read = raw_ahead | read_raw_slot;
  assign raw_index = raw_ahead ? read_raw_loaded[2:0] : read_row;
  assign row_start = granted & row_issue & ~read_row_open;
  assign row_end = granted & row_issue
                   & (read_raw_slot
                      | ((read_word == read_word_last) & ~(read_pass_first & ({1'b0, read_row} >= read_raw_loaded))));
  assign block_end = row_end & (read_row == 3'd7) & (read_pass == read_pass_last);
  assign job_take = job_valid & (~read_active | block_end);

  assign plane_re = issue;
  assign plane_buffer = read_buffer;
  assign plane_addr = raw_read ? {3'b100, raw_index, read_block}
                               : {1'b0, read_pass_row + {1'b0, read_row}, read_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_prepared <= 1'b0;
      read_rox <= 8'd0;
      read_roy <= 8'd0;
      read_buffer <= 1'b0;
      read_block <= 1'b0;
      read_px <= 8'd0;
      read_py <= 8'd0;
      read_base <= 7'sd0;
      read_word_first <= 2'd0;
      read_word_last <= 2'd0;
      read_pass <= 3'd0;
      read_pass_last <= 3'd0;
      read_pass_first <= 1'b0;
      read_pass_row <= 4'd0;
      read_row <= 3'd0;
      read_word <= 2'd0;
      read_raw_slot <= 1'b0;
      read_raw_ahead <= 1'b0;
      read_raw_loaded <= 4'd0;
      read_row_open <= 1'b0;
    end else if (job_take) begin
      read_active <= 1'b1;
      read_prepared <= 1'b0;
      read_buffer <= job_buffer;
      read_block <= job_block;
      read_px <= job_px;
      read_py <= job_py;
      read_rox <= job_rox;
      read_roy <= job_roy;
    end else if (read_active & ~read_prepared) begin
      read_prepared <= 1'b1;
      read_base <= job_base;
      read_word_first <= job_word_first;
      read_word_last <= job_word_last;
      read_pass <= job_pass_first;
      read_pass_last <= job_pass_last;
      read_pass_first <= 1'b1;
      read_pass_row <= job_pass_row;
      read_row <= 3'd0;
      read_word <= job_word_first;
      read_raw_slot <= 1'b0;
      read_raw_ahead <= 1'b1;
      read_raw_loaded <= 4'd0;
      read_row_open <= 1'b0;
    end else if (granted & raw_ahead) begin
      read_raw_loaded <= read_raw_loaded + 4'd1;
    end else if (granted) begin

      // Walk the region words of each row, its raw word if still missing in
      // the first pass, then the rows of each pass
      read_raw_ahead <= 1'b0;
      if (read_raw_slot) begin
        read_raw_loaded <= read_raw_loaded + 4'd1;
      end
      if (~read_raw_slot & (read_word == read_word_last) & read_pass_first
          & ({1'b0, read_row} >= read_raw_loaded)) begin
        read_raw_slot <= 1'b1;
        read_row_open <= 1'b1;
      end else if (read_raw_slot | (read_word == read_word_last)) begin
        read_word <= read_word_first;
        read_row <= read_row + 3'd1;
        read_row_open <= 1'b0;
        read_raw_slot <= 1'b0;
        if (read_row == 3'd7) begin
          read_pass_first <= 1'b0;
          read_pass <= read_pass + 3'd1;
          read_pass_row <= read_pass_row + 4'd1;
          if (read_pass == read_pass_last) begin
            read_active <= 1'b0;
          end
        end
      end else begin
        read_word <= read_word + 2'd1;
        read_row_open <= 1'b1;
      end
    end
  end

  // Track the returning reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_row <= 1'b0;
      return_raw <= 1'b0;
      return_word <= 2'd0;
      return_raw_row <= 3'd0;
    end else begin
      return_row <= granted & ~raw_read;
      return_raw <= granted & raw_read;
      return_word <= read_word;
      return_raw_row <= raw_index;
    end
  end

  // Merge the returning word into the next-row register
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      next_now[w] = (return_row & (return_word == 2'(w))) ? plane_rdata : next_word[w];
    end
  end

  assign compare_free = ~compare_valid | (compare_group == 2'(GROUPS - 1));
  // Hold the compare until the tile's raw luma plane is complete
  assign next_raw_ready = (next_buffer ? raw_rows_b : raw_rows_a) == 4'd8;
  assign next_move = next_busy & next_issued & next_raw_ready & compare_free;

  for (genvar w = 0; w < 4; w++) begin : g_next
    logic word_clk;
    logic [63:0] word_data;

    hdr_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((return_row & (return_word == 2'(w))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_data <= 64'd0;
      end else begin
        word_data <= plane_rdata;
      end
    end

    assign next_word[w] = word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_busy <= 1'b0;
      next_issued <= 1'b0;
      next_buffer <= 1'b0;
      next_block <= 1'b0;
      next_pass <= 3'd0;
      next_row <= 3'd0;
      next_pass_first <= 1'b0;
      next_pass_last <= 1'b0;
      next_base <= 7'sd0;
      next_px <= 8'd0;
      next_py <= 8'd0;
    end else begin
      if (row_start) begin
        next_busy <= 1'b1;
        next_issued <= row_end;
        next_buffer <= read_buffer;
        next_block <= read_block;
        next_pass <= read_pass;
        next_row <= read_row;
        next_pass_first <= read_pass_first;
        next_pass_last <= (read_pass == read_pass_last);
        next_base <= read_base;
        next_px <= read_px;
        next_py <= read_py;
      end else if (next_move) begin
        next_busy <= 1'b0;
        next_issued <= 1'b0;
      end else if (row_end) begin
        next_issued <= 1'b1;
      end
    end
  end

  // Keep the block's raw luma rows. A block writes row j only after the block
  // before it has taken its last row into the compare.

  logic [63:0] raw_bank [8];

  for (genvar r = 0; r < 8; r++) begin : g_raw_row
    logic        row_load;
    logic        row_clk;
    logic [63:0] row_data;

    assign row_load = return_raw & (return_raw_row == 3'(r));

    hdr_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_data <= 64'd0;
      end else begin
        row_data <= plane_rdata;
      end
    end

    assign raw_bank[r] = row_data;
  end

  // Load the row and raw row registers of the compare

  logic [63:0]       row_word [4];
  logic [63:0]       raw_samples;
  logic [2:0]        compare_pass;
  logic [2:0]        compare_row;
  logic              compare_pass_first;
  logic              compare_pass_last;
  logic              row_clk;

  hdr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (next_move | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 4; w++) begin
        row_word[w] <= 64'd0;
      end
      raw_samples <= 64'd0;
      compare_pass <= 3'd0;
      compare_row <= 3'd0;
      compare_pass_first <= 1'b0;
      compare_pass_last <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        row_word[w] <= next_now[w];
      end
      raw_samples <= (return_raw & (return_raw_row == next_row)) ? plane_rdata : raw_bank[next_row];
      compare_pass <= next_pass;
      compare_row <= next_row;
      compare_pass_first <= next_pass_first;
      compare_pass_last <= next_pass_last;
    end
  end

  // Set up each group's window shift and in-frame mask a cycle ahead
  function automatic logic [SHIFT_BITS-1:0] shift_of(input logic signed [7:0] start);
    logic signed [7:0] offset;
    offset = start + 8'sd8;
    if (offset < 0 || offset > 8'sd32) begin
      return '0;
    end
    return SHIFT_BITS'(offset / STEP);
  endfunction

  function automatic logic [CANDIDATES-1:0] mask_of(input logic signed [7:0] start, input int group);
    logic [CANDIDATES-1:0] mask;
    for (int m = 0; m < CANDIDATES; m++) begin
      mask[m] = (CANDIDATES * group + m < 16) && (int'(start) + m >= 0) && (int'(start) + m <= 24);
    end
    return mask;
  endfunction

  logic signed [7:0]     group_start;
  logic signed [7:0]     group_start_next;
  logic [SHIFT_BITS-1:0] window_shift;
  logic [CANDIDATES-1:0] group_mask;

  assign group_start_next = group_start + 8'(CANDIDATES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_group <= 2'd0;
      group_start <= 8'sd0;
      window_shift <= '0;
      group_mask <= '0;
    end else if (next_move) begin
      compare_valid <= 1'b1;
      compare_group <= 2'd0;
      group_start <= 8'(next_base);
      window_shift <= shift_of(8'(next_base));
      group_mask <= mask_of(8'(next_base), 0);
    end else if (compare_valid) begin
      compare_valid <= (compare_group != 2'(GROUPS - 1));
      compare_group <= compare_group + 2'd1;
      group_start <= group_start_next;
      window_shift <= shift_of(group_start_next);
      group_mask <= mask_of(group_start_next, int'(compare_group) + 1);
    end
  end

  // Keep the result fields of the block whose last row enters the compare
  logic       finish_buffer;
  logic       finish_block;
  logic [7:0] finish_px;
  logic [7:0] finish_py;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_buffer <= 1'b0;
      finish_block <= 1'b0;
      finish_px <= 8'd0;
      finish_py <= 8'd0;
    end else if (next_move & next_pass_last & (next_row == 3'd7)) begin
      finish_buffer <= next_buffer;
      finish_block <= next_block;
      finish_px <= next_px;
      finish_py <= next_py;
    end
  end

  // Select the group's window, zero outside the region row
  logic [STEP * 8 - 1:0] window_units [UNITS];
  logic [7:0]            window [WINDOW];
  logic [3:0]            group_steps [CANDIDATES];
  logic [3:0]            pass_steps;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      window_units[u] = '0;
      if (u * STEP >= 8 && u * STEP < 40) begin
        window_units[u] = row_word[(u * STEP - 8) / 8][((u * STEP - 8) % 8) * 8 +: STEP * 8];
      end
    end
    for (int k = 0; k < WINDOW; k++) begin
      window[k] = window_units[32'(window_shift) + k / STEP][(k % STEP) * 8 +: 8];
    end
    pass_steps = (compare_pass >= 3'd4) ? 4'(compare_pass - 3'd4) : 4'(3'd4 - compare_pass);
    for (int m = 0; m < CANDIDATES; m++) begin
      int n;
      n = CANDIDATES * int'(compare_group) + m;
      group_steps[m] = pass_steps + ((n >= 8) ? 4'(n - 8) : 4'(8 - n));
    end
  end

  // Take the absolute differences
  logic                  diff_valid;
  logic [7:0]            diff [CANDIDATES][8];
  logic [1:0]            diff_group;
  logic [2:0]            diff_row;
  logic [2:0]            diff_pass;
  logic                  diff_first;
  logic                  diff_last;
  logic [CANDIDATES-1:0] diff_mask;
  logic [3:0]            diff_steps [CANDIDATES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      for (int m = 0; m < CANDIDATES; m++) begin
        for (int i = 0; i < 8; i++) begin
          diff[m][i] <= 8'd0;
        end
        diff_steps[m] <= 4'd0;
      end
      diff_group <= 2'd0;
      diff_row <= 3'd0;
      diff_pass <= 3'd0;
      diff_first <= 1'b0;
      diff_last <= 1'b0;
      diff_mask <= '0;
    end else begin
      diff_valid <= compare_valid;
      for (int m = 0; m < CANDIDATES; m++) begin
        for (int i = 0; i < 8; i++) begin
          if (raw_samples[8 * i +: 8] >= window[m + i]) begin
            diff[m][i] <= raw_samples[8 * i +: 8] - window[m + i];
          end else begin
            diff[m][i] <= window[m + i] - raw_samples[8 * i +: 8];
          end
        end
        diff_steps[m] <= group_steps[m];
      end
      diff_group <= compare_group;
      diff_row <= compare_row;
      diff_pass <= compare_pass;
      diff_first <= compare_pass_first & (compare_group == 2'd0);
      diff_last <= compare_pass_last & (compare_group == 2'(GROUPS - 1));
      diff_mask <= group_mask;
    end
  end

  // Register the motion penalty
  logic [7:0] motion_penalty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      motion_penalty <= 8'd0;
    end else begin
      motion_penalty <= cfg_motion_penalty;
    end
  end

  // Add the differences in fours; form each candidate's penalty
  logic                  sum_valid;
  logic [9:0]            sum_low [CANDIDATES];
  logic [9:0]            sum_high [CANDIDATES];
  logic [11:0]           penalty [CANDIDATES];
  logic [1:0]            sum_group;
  logic [2:0]            sum_row;
  logic [2:0]            sum_pass;
  logic                  sum_first;
  logic                  sum_last;
  logic [CANDIDATES-1:0] sum_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      for (int m = 0; m < CANDIDATES; m++) begin
        sum_low[m] <= 10'd0;
        sum_high[m] <= 10'd0;
        penalty[m] <= 12'd0;
      end
      sum_group <= 2'd0;
      sum_row <= 3'd0;
      sum_pass <= 3'd0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_mask <= '0;
    end else begin
      sum_valid <= diff_valid;
      for (int m = 0; m < CANDIDATES; m++) begin
        sum_low[m] <= 10'(diff[m][0]) + 10'(diff[m][1]) + 10'(diff[m][2]) + 10'(diff[m][3]);
        sum_high[m] <= 10'(diff[m][4]) + 10'(diff[m][5]) + 10'(diff[m][6]) + 10'(diff[m][7]);
        penalty[m] <= 12'(motion_penalty) * 12'(diff_steps[m]);
      end
      sum_group <= diff_group;
      sum_row <= diff_row;
      sum_pass <= diff_pass;
      sum_first <= diff_first;
      sum_last <= diff_last;
      sum_mask <= diff_mask;
    end
  end

  // Add the row into the accumulators. They start from the penalty, so the
  // last row yields the compared value.
  logic [14:0] accumulator [GROUPS][CANDIDATES];
  logic [14:0] accumulated [CANDIDATES];

  always_comb begin
    for (int m = 0; m < CANDIDATES; m++) begin
      accumulated[m] = ((sum_row == 3'd0) ? 15'(penalty[m]) : accumulator[sum_group][m])
                       + 15'(sum_low[m]) + 15'(sum_high[m]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_accumulator
    logic group_clk;

    hdr_clock_gate u_group_gate (
      .clk         (clk),
      .enable      ((sum_valid & (sum_group == 2'(g)) & (sum_row != 3'd7)) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    logic [14:0] group_value [CANDIDATES];

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        for (int m = 0; m < CANDIDATES; m++) begin
          group_value[m] <= 15'd0;
        end
      end else begin
        for (int m = 0; m < CANDIDATES; m++) begin
          group_value[m] <= accumulated[m];
        end
      end
    end

    assign accumulator[g] = group_value;
  end

  // Take the group's final values, 0xFFFF out of frame
  logic        final_valid;
  logic [15:0] final_value [TREE];
  logic [11:0] final_penalty [TREE];
  logic [1:0]  final_group;
  logic [2:0]  final_pass;
  logic        final_first;
  logic        final_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      for (int t = 0; t < TREE; t++) begin
        final_value[t] <= NO_MATCH;
        final_penalty[t] <= 12'd0;
      end
      final_group <= 2'd0;
      final_pass <= 3'd0;
      final_first <= 1'b0;
      final_last <= 1'b0;
    end else begin
      final_valid <= sum_valid & (sum_row == 3'd7);
      for (int t = 0; t < TREE; t++) begin
        if (t < CANDIDATES && sum_mask[t % CANDIDATES]) begin
          final_value[t] <= {1'b0, accumulated[t % CANDIDATES]};
        end else begin
          final_value[t] <= NO_MATCH;
        end
        final_penalty[t] <= penalty[t % CANDIDATES];
      end
      final_group <= sum_group;
      final_pass <= sum_pass;
      final_first <= sum_first;
      final_last <= sum_last;
    end
  end

  // Pick each group's winner, one tree level a cycle; an equal value keeps
  // the earlier candidate, as the scan order does
  logic        level_valid [LEVELS + 1];
  logic [15:0] level_value [LEVELS + 1][TREE];
  logic [11:0] level_penalty [LEVELS + 1][TREE];
  logic [3:0]  level_index [LEVELS + 1][TREE];
  logic [2:0]  level_pass [LEVELS + 1];
  logic        level_first [LEVELS + 1];
  logic        level_last [LEVELS + 1];

  // Number each candidate by its group and its place in the group
  always_comb begin
    level_valid[0] = final_valid;
    level_pass[0] = final_pass;
    level_first[0] = final_first;
    level_last[0] = final_last;
    for (int t = 0; t < TREE; t++) begin
      level_value[0][t] = final_value[t];
      level_penalty[0][t] = final_penalty[t];
      level_index[0][t] = 4'(CANDIDATES * int'(final_group) + t);
    end
  end

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_valid[l] <= 1'b0;
        level_pass[l] <= 3'd0;
        level_first[l] <= 1'b0;
        level_last[l] <= 1'b0;
        for (int t = 0; t < TREE; t++) begin
          level_value[l][t] <= NO_MATCH;
          level_penalty[l][t] <= 12'd0;
          level_index[l][t] <= 4'd0;
        end
      end else begin
        level_valid[l] <= level_valid[l - 1];
        level_pass[l] <= level_pass[l - 1];
        level_first[l] <= level_first[l - 1];
        level_last[l] <= level_last[l - 1];
        for (int t = 0; t < (TREE >> l); t++) begin
          if (level_value[l - 1][2 * t + 1] < level_value[l - 1][2 * t]) begin
            level_value[l][t] <= level_value[l - 1][2 * t + 1];
            level_penalty[l][t] <= level_penalty[l - 1][2 * t + 1];
            level_index[l][t] <= level_index[l - 1][2 * t + 1];
          end else begin
            level_value[l][t] <= level_value[l - 1][2 * t];
            level_penalty[l][t] <= level_penalty[l - 1][2 * t];
            level_index[l][t] <= level_index[l - 1][2 * t];
          end
        end
        for (int t = TREE >> l; t < TREE; t++) begin
          level_value[l][t] <= NO_MATCH;
          level_penalty[l][t] <= 12'd0;
          level_index[l][t] <= 4'd0;
        end
      end
    end
  end

  // Update the best with one 16-bit compare and select. The best starts at
  // 0xFFFF with the predictor (candidate 8 of pass 4) at the block's first
  // group. The candidate's plain SAD is formed beside the compare.
  logic        update_valid;
  logic [15:0] update_value;
  logic [15:0] update_sad;
  logic [3:0]  update_index;
  logic [2:0]  update_pass;
  logic        update_first;
  logic        update_last;
  logic        update_less;
  logic [15:0] base_value;
  logic [15:0] base_sad;
  logic [3:0]  base_index;
  logic [2:0]  base_pass;
  logic [15:0] best_value;
  logic [15:0] best_sad;
  logic [3:0]  best_index;
  logic [2:0]  best_pass;

  assign update_valid = level_valid[LEVELS];
  assign update_value = level_value[LEVELS][0];
  assign update_sad = level_value[LEVELS][0] - 16'(level_penalty[LEVELS][0]);
  assign update_index = level_index[LEVELS][0];
  assign update_pass = level_pass[LEVELS];
  assign update_first = level_first[LEVELS];
  assign update_last = level_last[LEVELS];

  assign base_value = update_first ? NO_MATCH : best_value;
  assign base_sad = update_first ? NO_MATCH : best_sad;
  assign base_index = update_first ? 4'd8 : best_index;
  assign base_pass = update_first ? 3'd4 : best_pass;
  assign update_less = update_value < base_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_value <= NO_MATCH;
      best_sad <= NO_MATCH;
      best_index <= 4'd8;
      best_pass <= 3'd4;
      result_valid <= 1'b0;
    end else begin
      result_valid <= update_valid & update_last;
      if (update_valid) begin
        best_value <= update_less ? update_value : base_value;
        best_sad <= update_less ? update_sad : base_sad;
        best_index <= update_less ? update_index : base_index;
        best_pass <= update_less ? update_pass : base_pass;
      end
    end
  end

  // Report the vector in pixels and the winner's plain SAD, zero in the first frame
  assign result_buffer = finish_buffer;
  assign result_block = finish_block;
  assign result_vx = cfg_first_frame ? 8'd0 : finish_px - 8'd16 + {3'd0, best_index, 1'b0};
  assign result_vy = cfg_first_frame ? 8'd0 : finish_py - 8'd8 + {4'd0, best_pass, 1'b0};
  assign result_sad = cfg_first_frame ? 16'd0 : best_sad;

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

  // Check that the best takes a group's final value in the next cycle
  best_update : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    update_valid |=> (best_value == $past((update_value < base_value) ? update_value : base_value)));

endmodule
