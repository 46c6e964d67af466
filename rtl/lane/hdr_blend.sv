// Exposure-normalized blend

module hdr_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_gain,
  input  logic [15:0] cfg_sat_level,
  input  logic [15:0] cfg_noise_floor,
  input  logic [23:0] cfg_ghost_threshold,
  input  logic [4:0]  cfg_ghost_slope,
  input  logic [7:0]  cfg_recursion_weight,
  input  logic        cfg_exposure,
  input  logic        cfg_first_frame,
  input  logic [9:0]  vec0_sad_scaled,
  input  logic [9:0]  vec1_sad_scaled,
  input  logic        raw_fetch,
  input  logic [3:0]  raw_row,
  input  logic [1:0]  raw_group,
  output logic        raw_re,
  output logic [6:0]  raw_addr,
  input  logic [63:0] raw_rdata,
  input  logic        aligned_valid,
  input  logic [23:0] aligned_pixel,
  input  logic        aligned_block,
  output logic        blended_valid,
  output logic [23:0] blended_value
);

  logic [15:0] gain;
  logic [15:0] exclusion_level;
  logic        short_exposure;
  logic [23:0] ghost_threshold;
  logic [4:0]  ghost_slope;
  logic [7:0]  recursion_weight;
  logic [8:0]  ghost_span;
  logic        first_frame;

  logic [3:0]  fetch_delay;
  logic        raw_arrived;
  logic [2:0]  raw_left;
  logic        raw_shift;
  logic        raw_clk;
  logic [15:0] raw_pixels [4];
  logic [15:0] pixel;
  logic        pixel_valid;

  logic [8:0]  valid_pipe;
  logic [8:0]  stage_enable;
  logic [8:0]  stage_clk;

  logic [15:0] gain_low;
  logic [7:0]  unused_gain_fraction;
  logic [23:0] gain_high;
  logic        excluded;
  logic [23:0] normalized;
  logic [24:0] difference;
  logic [23:0] reverse;
  logic [24:0] over;
  logic [23:0] scaled;
  logic [9:0]  sad_term;
  logic [8:0]  ghost_sum;
  logic        ghost_full;
  logic [8:0]  ghost;
  logic [12:0] weight_low;
  logic [11:0] weight_high;
  logic [8:0]  weight_sum;
  logic [7:0]  unused_weight_fraction;
  logic [8:0]  weight;
  logic [29:0] blend_low;
  logic [26:0] blend_high;
  logic [23:0] blend_sum;
  logic [7:0]  unused_blend_fraction;

  logic [15:0] stage1_gain_low;
  logic [23:0] stage1_gain_high;
  logic        stage1_excluded;
  logic [23:0] stage2_normalized;
  logic        stage2_excluded;
  logic [23:0] stage3_reference;
  logic [24:0] stage3_difference;
  logic [23:0] stage3_distance;
  logic        stage3_excluded;
  logic        stage3_block;
  logic [23:0] stage4_reference;
  logic [24:0] stage4_difference;
  logic [23:0] stage4_excess;
  logic        stage4_excluded;
  logic        stage4_block;
  logic [23:0] stage5_reference;
  logic [24:0] stage5_difference;
  logic [8:0]  stage5_ghost;
  logic        stage5_excluded;
  logic [23:0] stage6_reference;
  logic [24:0] stage6_difference;
  logic [12:0] stage6_weight_low;
  logic [11:0] stage6_weight_high;
  logic        stage6_excluded;
  logic [23:0] stage7_reference;
  logic [24:0] stage7_difference;
  logic [8:0]  stage7_weight;
  logic [23:0] stage8_reference;
  logic [29:0] stage8_blend_low;
  logic [26:0] stage8_blend_high;

  // Copy the frame settings, so that the datapath starts from registers
  // They are static while a tile is held, so the copy is never a cycle short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= 16'd0;
      exclusion_level <= 16'd0;
      short_exposure <= 1'b0;
      ghost_threshold <= 24'd0;
      ghost_slope <= 5'd0;
      recursion_weight <= 8'd0;
      ghost_span <= 9'd0;
      first_frame <= 1'b0;
    end else begin
      gain <= cfg_gain;
      exclusion_level <= cfg_exposure ? cfg_noise_floor : cfg_sat_level;
      short_exposure <= cfg_exposure;
      ghost_threshold <= cfg_ghost_threshold;
      ghost_slope <= cfg_ghost_slope;
      recursion_weight <= cfg_recursion_weight;
      ghost_span <= 9'd256 - {1'b0, cfg_recursion_weight};
      first_frame <= cfg_first_frame;
    end
  end

  // Read the two raw half rows of a group, four cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_delay <= 4'd0;
      raw_re <= 1'b0;
      raw_addr <= 7'd0;
      raw_arrived <= 1'b0;
      raw_left <= 3'd0;
    end else begin
      fetch_delay <= {fetch_delay[2:0], raw_fetch};
      raw_re <= raw_fetch | fetch_delay[3];
      raw_arrived <= raw_re;
      if (raw_fetch) begin
        raw_addr <= {raw_row, raw_group, 1'b0};
      end else if (fetch_delay[3]) begin
        raw_addr[0] <= 1'b1;
      end
      if (raw_arrived) begin
        raw_left <= 3'd4;
      end else if (raw_shift) begin
        raw_left <= raw_left - 3'd1;
      end
    end
  end

  // Load raw pixels and shift out one a cycle
  assign raw_shift = (raw_left != 3'd0);

  hdr_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_arrived | raw_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        raw_pixels[i] <= 16'd0;
      end
    end else if (raw_arrived) begin
      for (int i = 0; i < 4; i++) begin
        raw_pixels[i] <= raw_rdata[16 * i +: 16];
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        raw_pixels[i] <= raw_pixels[i + 1];
      end
    end
  end

  assign pixel = raw_pixels[0];
  assign pixel_valid = raw_shift;

  // Track valid pixels through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 9'd0;
    end else begin
      valid_pipe <= {valid_pipe[7:2], aligned_valid, valid_pipe[0], pixel_valid};
    end
  end

  assign stage_enable = {valid_pipe[7:2], aligned_valid, valid_pipe[0], pixel_valid};
  assign blended_valid = valid_pipe[8];

  // Gate each stage on the valid bit of its input
  for (genvar k = 0; k < 9; k++) begin : stage
    hdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // Multiply by the gain in two halves and test exclusion
  assign {gain_low, unused_gain_fraction} = pixel * gain[7:0];
  assign gain_high = pixel * gain[15:8];
  assign excluded = (pixel >= exclusion_level) ^ short_exposure;

  always_ff @(posedge stage_clk[0]) begin
    if (!rst_n) begin
      stage1_gain_low <= 16'd0;
      stage1_gain_high <= 24'd0;
      stage1_excluded <= 1'b0;
    end else begin
      stage1_gain_low <= gain_low;
      stage1_gain_high <= gain_high;
      stage1_excluded <= excluded;
    end
  end

  // Add the halves to get C
  // The clamp at 2^24 - 1 is left out, because a 16 x 16 bit product shifted by 8 never reaches it.
  assign normalized = stage1_gain_high + {8'd0, stage1_gain_low};

  always_ff @(posedge stage_clk[1]) begin
    if (!rst_n) begin
      stage2_normalized <= 24'd0;
      stage2_excluded <= 1'b0;
    end else begin
      stage2_normalized <= normalized;
      stage2_excluded <= stage1_excluded;
    end
  end

  // Take the signed and absolute difference to the reference
  assign difference = {1'b0, stage2_normalized} - {1'b0, aligned_pixel};
  assign reverse = aligned_pixel - stage2_normalized;

  always_ff @(posedge stage_clk[2]) begin
    if (!rst_n) begin
      stage3_reference <= 24'd0;
      stage3_difference <= 25'd0;
      stage3_distance <= 24'd0;
      stage3_excluded <= 1'b0;
      stage3_block <= 1'b0;
    end else begin
      stage3_reference <= aligned_pixel;
      stage3_difference <= difference;
      stage3_distance <= difference[24] ? reverse : difference[23:0];
      stage3_excluded <= stage2_excluded;
      stage3_block <= aligned_block;
    end
  end

  // Subtract the ghost threshold
  assign over = {1'b0, stage3_distance} - {1'b0, ghost_threshold};

  always_ff @(posedge stage_clk[3]) begin
    if (!rst_n) begin
      stage4_reference <= 24'd0;
      stage4_difference <= 25'd0;
      stage4_excess <= 24'd0;
      stage4_excluded <= 1'b0;
      stage4_block <= 1'b0;
    end else begin
      stage4_reference <= stage3_reference;
      stage4_difference <= stage3_difference;
      stage4_excess <= over[24] ? 24'd0 : over[23:0];
      stage4_excluded <= stage3_excluded;
      stage4_block <= stage3_block;
    end
  end

  // Saturate the ghost term at 256
  assign scaled = stage4_excess >> ghost_slope;
  assign sad_term = stage4_block ? vec1_sad_scaled : vec0_sad_scaled;
  assign ghost_sum = {1'b0, scaled[7:0]} + {1'b0, sad_term[7:0]};
  assign ghost_full = (scaled[23:8] != 16'd0) | (sad_term[9:8] != 2'd0) | ghost_sum[8];
  assign ghost = ghost_full ? 9'd256 : {1'b0, ghost_sum[7:0]};

  always_ff @(posedge stage_clk[4]) begin
    if (!rst_n) begin
      stage5_reference <= 24'd0;
      stage5_difference <= 25'd0;
      stage5_ghost <= 9'd0;
      stage5_excluded <= 1'b0;
    end else begin
      stage5_reference <= stage4_reference;
      stage5_difference <= stage4_difference;
      stage5_ghost <= ghost;
      stage5_excluded <= stage4_excluded;
    end
  end

  // Multiply for the weight in two parts
  assign weight_low = ghost_span * stage5_ghost[4:0];
  assign weight_high = ghost_span * stage5_ghost[8:5];

  always_ff @(posedge stage_clk[5]) begin
    if (!rst_n) begin
      stage6_reference <= 24'd0;
      stage6_difference <= 25'd0;
      stage6_weight_low <= 13'd0;
      stage6_weight_high <= 12'd0;
      stage6_excluded <= 1'b0;
    end else begin
      stage6_reference <= stage5_reference;
      stage6_difference <= stage5_difference;
      stage6_weight_low <= weight_low;
      stage6_weight_high <= weight_high;
      stage6_excluded <= stage5_excluded;
    end
  end

  // Add up the weight and force it for excluded pixels and the first frame
  assign {weight_sum, unused_weight_fraction} = {1'b0, recursion_weight, 8'd0} + {4'd0, stage6_weight_low} + {stage6_weight_high, 5'd0};

  always_comb begin
    if (first_frame) begin
      weight = 9'd256;
    end else if (stage6_excluded) begin
      weight = 9'd0;
    end else begin
      weight = weight_sum;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    if (!rst_n) begin
      stage7_reference <= 24'd0;
      stage7_difference <= 25'd0;
      stage7_weight <= 9'd0;
    end else begin
      stage7_reference <= stage6_reference;
      stage7_difference <= stage6_difference;
      stage7_weight <= weight;
    end
  end

  // Multiply the difference by the weight in two parts
  assign blend_low = $signed(stage7_difference) * $signed({1'b0, stage7_weight[4:0]});
  assign blend_high = $signed(stage7_difference) * $signed({1'b0, stage7_weight[8:5]});

  always_ff @(posedge stage_clk[7]) begin
    if (!rst_n) begin
      stage8_reference <= 24'd0;
      stage8_blend_low <= 30'd0;
      stage8_blend_high <= 27'd0;
    end else begin
      stage8_reference <= stage7_reference;
      stage8_blend_low <= blend_low;
      stage8_blend_high <= blend_high;
    end
  end

  // Round and add R
  // The sum is kept modulo 2^32, which is exact because the result lies between R and C.
  assign {blend_sum, unused_blend_fraction} = {stage8_reference, 8'h80} + {{2{stage8_blend_low[29]}}, stage8_blend_low} + {stage8_blend_high, 5'd0};

  always_ff @(posedge stage_clk[8]) begin
    if (!rst_n) begin
      blended_value <= 24'd0;
    end else begin
      blended_value <= blend_sum;
    end
  end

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

  // Check that the raw and reference streams meet at stage 3
  stream_pairing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) aligned_valid == valid_pipe[1]);

endmodule
