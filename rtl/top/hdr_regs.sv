// AHB-Lite registers

module hdr_regs #(
  parameter int SETTINGS_WIDTH = 294
) (
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      scan_en,

  // AHB-Lite subordinate
  input  logic                      hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic [31:0]               hrdata,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic                      irq,

  // Frame control
  output logic                      start,
  output logic [SETTINGS_WIDTH-1:0] settings,
  input  logic                      pending,
  input  logic                      busy,
  input  logic                      core_reset,
  input  logic                      done,
  input  logic                      error,
  input  logic [31:0]               cycles_in,
  input  logic [31:0]               stalls_in
);

  // Word offsets
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] INT_STATUS = 10'h002;
  localparam logic [9:0] INT_ENABLE = 10'h003;
  localparam logic [9:0] GEOMETRY = 10'h004;
  localparam logic [9:0] RAW_BASE_LOW = 10'h005;
  localparam logic [9:0] RAW_BASE_HIGH = 10'h006;
  localparam logic [9:0] REF_BASE_LOW = 10'h007;
  localparam logic [9:0] REF_BASE_HIGH = 10'h008;
  localparam logic [9:0] OUT_BASE_LOW = 10'h009;
  localparam logic [9:0] OUT_BASE_HIGH = 10'h00A;
  localparam logic [9:0] VEC_IN_BASE_LOW = 10'h00B;
  localparam logic [9:0] VEC_IN_BASE_HIGH = 10'h00C;
  localparam logic [9:0] VEC_OUT_BASE_LOW = 10'h00D;
  localparam logic [9:0] VEC_OUT_BASE_HIGH = 10'h00E;
  localparam logic [9:0] STRIDE = 10'h00F;
  localparam logic [9:0] GAIN = 10'h010;
  localparam logic [9:0] SAT_LEVEL = 10'h011;
  localparam logic [9:0] NOISE_FLOOR = 10'h012;
  localparam logic [9:0] GHOST_THRESHOLD = 10'h013;
  localparam logic [9:0] GHOST_SLOPE = 10'h014;
  localparam logic [9:0] RECURSION_WEIGHT = 10'h015;
  localparam logic [9:0] MOTION_PENALTY = 10'h016;
  localparam logic [9:0] CYCLES = 10'h017;
  localparam logic [9:0] STALLS = 10'h018;

  localparam int BANKS = 20;

  // Complete every access at once with OKAY
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // Address phase
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_word <= 10'd0;
    end else begin
      access <= hsel && htrans[1] && hready;
      if (hsel && htrans[1] && hready) begin
        access_write <= hwrite;
        access_word <= haddr[11:2];
      end
    end
  end

  // Write strobes of the data phase
  logic        write;
  logic        settings_open;
  logic        write_ctrl;
  logic        start_write;
  logic        geometry_ok;

  assign write = access && access_write;
  assign settings_open = !pending;
  assign write_ctrl = write && access_word == CTRL;
  assign start_write = write_ctrl && hwdata[0] && !pending && !core_reset;

  // Settings, each bank behind its own clock gate
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_clk;
  logic [31:0]      write_bus;
  logic [9:0]       reset_bus;

  logic [1:0]  ctrl_bits;
  logic [5:0]  tiles;
  logic [8:0]  rows;
  logic [25:0] raw_base_low;
  logic [7:0]  raw_base_high;
  logic [25:0] ref_base_low;
  logic [7:0]  ref_base_high;
  logic [25:0] out_base_low;
  logic [7:0]  out_base_high;
  logic [25:0] vec_in_base_low;
  logic [7:0]  vec_in_base_high;
  logic [25:0] vec_out_base_low;
  logic [7:0]  vec_out_base_high;
  logic [13:0] stride;
  logic [15:0] gain;
  logic [15:0] sat_level;
  logic [15:0] noise_floor;
  logic [23:0] ghost_threshold;
  logic [4:0]  ghost_slope;
  logic [7:0]  recursion_weight;
  logic [7:0]  motion_penalty;

  // Zero the shared bus in reset, and let each bank add its nonzero reset bits
  assign write_bus = hwdata & {32{hresetn}};
  assign reset_bus = {10{!hresetn}};

  always_comb begin
    bank_write = '0;
    if (write && settings_open) begin
      case (access_word)
        CTRL: bank_write[0] = 1'b1;
        GEOMETRY: bank_write[1] = 1'b1;
        RAW_BASE_LOW: bank_write[2] = 1'b1;
        RAW_BASE_HIGH: bank_write[3] = 1'b1;
        REF_BASE_LOW: bank_write[4] = 1'b1;
        REF_BASE_HIGH: bank_write[5] = 1'b1;
        OUT_BASE_LOW: bank_write[6] = 1'b1;
        OUT_BASE_HIGH: bank_write[7] = 1'b1;
        VEC_IN_BASE_LOW: bank_write[8] = 1'b1;
        VEC_IN_BASE_HIGH: bank_write[9] = 1'b1;
        VEC_OUT_BASE_LOW: bank_write[10] = 1'b1;
        VEC_OUT_BASE_HIGH: bank_write[11] = 1'b1;
        STRIDE: bank_write[12] = 1'b1;
        GAIN: bank_write[13] = 1'b1;
        SAT_LEVEL: bank_write[14] = 1'b1;
        NOISE_FLOOR: bank_write[15] = 1'b1;
        GHOST_THRESHOLD: bank_write[16] = 1'b1;
        GHOST_SLOPE: bank_write[17] = 1'b1;
        RECURSION_WEIGHT: bank_write[18] = 1'b1;
        MOTION_PENALTY: bank_write[19] = 1'b1;
        default: begin
        end
      endcase
    end
  end

  for (genvar i = 0; i < BANKS; i++) begin : g_bank_gate
    hdr_clock_gate u_bank_gate (
      .clk         (hclk),
      .enable      (bank_write[i] || !hresetn),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[i])
    );
  end

  always_ff @(posedge bank_clk[0]) begin
    ctrl_bits <= write_bus[2:1];
  end

  always_ff @(posedge bank_clk[1]) begin
    tiles <= write_bus[5:0] | {reset_bus[3:0], 2'b00};
    rows <= write_bus[24:16] | {reset_bus[8], 4'd0, reset_bus[3:1], 1'b0};
  end

  always_ff @(posedge bank_clk[2]) begin
    raw_base_low <= write_bus[31:6];
  end

  always_ff @(posedge bank_clk[3]) begin
    raw_base_high <= write_bus[7:0];
  end

  always_ff @(posedge bank_clk[4]) begin
    ref_base_low <= write_bus[31:6];
  end

  always_ff @(posedge bank_clk[5]) begin
    ref_base_high <= write_bus[7:0];
  end

  always_ff @(posedge bank_clk[6]) begin
    out_base_low <= write_bus[31:6];
  end

  always_ff @(posedge bank_clk[7]) begin
    out_base_high <= write_bus[7:0];
  end

  always_ff @(posedge bank_clk[8]) begin
    vec_in_base_low <= write_bus[31:6];
  end

  always_ff @(posedge bank_clk[9]) begin
    vec_in_base_high <= write_bus[7:0];
  end

  always_ff @(posedge bank_clk[10]) begin
    vec_out_base_low <= write_bus[31:6];
  end

  always_ff @(posedge bank_clk[11]) begin
    vec_out_base_high <= write_bus[7:0];
  end

  // 15,360 bytes is 240 beats
  always_ff @(posedge bank_clk[12]) begin
    stride <= write_bus[19:6] | {6'd0, reset_bus[3:0], 4'd0};
  end

  always_ff @(posedge bank_clk[13]) begin
    gain <= write_bus[15:0] | {7'd0, reset_bus[0], 8'd0};
  end

  always_ff @(posedge bank_clk[14]) begin
    sat_level <= write_bus[15:0] | {reset_bus[9:0], 6'd0};
  end

  always_ff @(posedge bank_clk[15]) begin
    noise_floor <= write_bus[15:0] | {9'd0, reset_bus[0], 6'd0};
  end

  always_ff @(posedge bank_clk[16]) begin
    ghost_threshold <= write_bus[23:0] | {11'd0, reset_bus[0], 12'd0};
  end

  always_ff @(posedge bank_clk[17]) begin
    ghost_slope <= write_bus[4:0] | {2'd0, reset_bus[0], 2'd0};
  end

  always_ff @(posedge bank_clk[18]) begin
    recursion_weight <= write_bus[7:0] | {1'b0, reset_bus[0], 6'd0};
  end

  always_ff @(posedge bank_clk[19]) begin
    motion_penalty <= write_bus[7:0] | {5'd0, reset_bus[0], 2'd0};
  end

  assign settings = {
    ctrl_bits,
    motion_penalty,
    recursion_weight,
    ghost_slope,
    ghost_threshold,
    noise_floor,
    sat_level,
    gain,
    stride,
    vec_out_base_high,
    vec_out_base_low,
    vec_in_base_high,
    vec_in_base_low,
    out_base_high,
    out_base_low,
    ref_base_high,
    ref_base_low,
    raw_base_high,
    raw_base_low,
    rows,
    tiles
  };

  // Start, or refuse it on a bad geometry
  assign geometry_ok = tiles != 6'd0 && tiles <= 6'd60 && rows >= 9'd2 && rows <= 9'd270;
  assign start = start_write && geometry_ok;

  // Keep the interrupt status, a completion winning over a clear in the same cycle
  logic [1:0]  int_status;
  logic [1:0]  int_enable;
  logic [1:0]  int_clear;
  logic [1:0]  int_set;

  assign int_clear = (write && access_word == INT_STATUS) ? hwdata[1:0] : 2'b00;
  assign int_set = {error || (start_write && !geometry_ok), done};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      int_status <= 2'b00;
      int_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
      if (write && access_word == INT_ENABLE) begin
        int_enable <= hwdata[1:0];
      end
      irq <= |((int_status & ~int_clear | int_set) & int_enable);
    end
  end

  // Capture the counters of the last completed frame, static while done is raised. They are reset
  // a cycle late to keep the AHB reset port out of the crossing's paths, and still read zero in the
  // first cycle after the reset.
  logic [31:0] cycles;
  logic [31:0] stalls;
  logic        counter_clk;
  logic        counter_rst_n;

  always_ff @(posedge hclk) begin
    counter_rst_n <= hresetn;
  end

  hdr_clock_gate u_counter_gate (
    .clk         (hclk),
    .enable      (done || !counter_rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    cycles <= cycles_in & {32{counter_rst_n}};
    stalls <= stalls_in & {32{counter_rst_n}};
  end

  // Read data in the data phase
  always_comb begin
    hrdata = 32'd0;
    if (access && !access_write) begin
      case (access_word)
        CTRL: hrdata = {29'd0, ctrl_bits, 1'b0};
        STATUS: hrdata = {29'd0, core_reset, busy, pending};
        INT_STATUS: hrdata = {30'd0, int_status};
        INT_ENABLE: hrdata = {30'd0, int_enable};
        GEOMETRY: hrdata = {7'd0, rows, 10'd0, tiles};
        RAW_BASE_LOW: hrdata = {raw_base_low, 6'd0};
        RAW_BASE_HIGH: hrdata = {24'd0, raw_base_high};
        REF_BASE_LOW: hrdata = {ref_base_low, 6'd0};
        REF_BASE_HIGH: hrdata = {24'd0, ref_base_high};
        OUT_BASE_LOW: hrdata = {out_base_low, 6'd0};
        OUT_BASE_HIGH: hrdata = {24'd0, out_base_high};
        VEC_IN_BASE_LOW: hrdata = {vec_in_base_low, 6'd0};
        VEC_IN_BASE_HIGH: hrdata = {24'd0, vec_in_base_high};
        VEC_OUT_BASE_LOW: hrdata = {vec_out_base_low, 6'd0};
        VEC_OUT_BASE_HIGH: hrdata = {24'd0, vec_out_base_high};
        STRIDE: hrdata = {12'd0, stride, 6'd0};
        GAIN: hrdata = {16'd0, gain};
        SAT_LEVEL: hrdata = {16'd0, sat_level};
        NOISE_FLOOR: hrdata = {16'd0, noise_floor};
        GHOST_THRESHOLD: hrdata = {8'd0, ghost_threshold};
        GHOST_SLOPE: hrdata = {27'd0, ghost_slope};
        RECURSION_WEIGHT: hrdata = {24'd0, recursion_weight};
        MOTION_PENALTY: hrdata = {24'd0, motion_penalty};
        CYCLES: hrdata = cycles;
        STALLS: hrdata = stalls;
        default: hrdata = 32'd0;
      endcase
    end
  end

endmodule
