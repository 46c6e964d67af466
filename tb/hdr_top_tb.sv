// Top-level testbench

`timescale 1ns/1ps

module hdr_top_tb;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INT_STATUS = 12'h008;
  localparam logic [11:0] INT_ENABLE = 12'h00c;
  localparam logic [11:0] GEOMETRY = 12'h010;
  localparam logic [11:0] RAW_BASE = 12'h014;
  localparam logic [11:0] REF_BASE = 12'h01c;
  localparam logic [11:0] OUT_BASE = 12'h024;
  localparam logic [11:0] VEC_IN_BASE = 12'h02c;
  localparam logic [11:0] VEC_OUT_BASE = 12'h034;
  localparam logic [11:0] STRIDE = 12'h03c;
  localparam logic [11:0] GAIN = 12'h040;
  localparam logic [11:0] CYCLES = 12'h05c;
  localparam logic [11:0] STALLS = 12'h060;
  localparam logic [11:0] LIST_END = 12'hfff;
  localparam int REGISTERS = 25;

  localparam int MAX_FRAMES = 32;
  localparam int MAX_ENTRIES = 1024;
  localparam int ERROR_LIMIT = 40;
  localparam real AHB_INPUT_BUDGET_NS = 1.25;

  // Options
  string   case_name = "";
  string   case_dir = "tests/cases/top";
  string   reset_kind = "";
  real     period_ns = 0.909;
  real     hclk_period_ns = 2.5;
  int      watchdog_us = 200;
  int      backpressure = 0;
  int      write_stall = 0;
  int      latency = 100;

  // Clocks and resets
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b0;

  // AXI
  logic [2:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [2:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [2:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [2:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  // AHB-Lite and the rest
  logic         ahb_hsel;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [11:0]  ahb_haddr;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [83:0]  scan_in = '0;
  logic [83:0]  scan_out;

  hdr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arlock    (m_axi_arlock),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awlock    (m_axi_awlock),
    .m_axi_awcache   (m_axi_awcache),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_haddr       (ahb_haddr),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  hdr_top_tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  hdr_top_tb_ahb u_ahb (
    .hclk      (ahb_hclk),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .haddr     (ahb_haddr),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Generate clk from the period plusarg
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Generate ahb_hclk with an odd phase against clk
  initial begin
    #0.377;
    forever begin
      ahb_hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      ahb_hclk = 1'b0;
      #(hclk_period_ns / 2.0);
    end
  end

  // Bench state
  int           errors = 0;
  logic [43:0]  register_list [MAX_ENTRIES];
  logic [31:0]  shadow [REGISTERS];
  longint       cycle = 0;
  longint       hclk_count = 0;
  longint       last_activity = 0;
  int           ar_total = 0;
  int           w_total = 0;
  int           b_total = 0;
  int           stall_total = 0;
  bit           irq_forbidden = 0;
  int           irq_hold_frame = -1;

  // Frames followed by the monitor
  int           frames_allocated = 0;
  int           monitor_frame = 0;
  longint       frame_arm_cycle [MAX_FRAMES];
  int           frame_beats [MAX_FRAMES];
  int           frame_pixels [MAX_FRAMES];
  int           frame_b_end [MAX_FRAMES];
  int           frame_w_start [MAX_FRAMES];
  int           frame_ar_start [MAX_FRAMES];
  int           frame_stall_start [MAX_FRAMES];
  int           frame_stall_end [MAX_FRAMES];
  int           frame_error_start [MAX_FRAMES];
  longint       frame_first_ar [MAX_FRAMES];
  longint       frame_last_b [MAX_FRAMES];
  longint       frame_quarter [MAX_FRAMES];
  longint       frame_three_quarter [MAX_FRAMES];
  bit           frame_abandoned [MAX_FRAMES];

  task automatic report_error(input string message);
    errors++;
    $display("%0t ERROR: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + u_memory.errors + u_ahb.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("bench failed with %0d errors", total);
    end
    $finish;
  endtask

  // Register fields
  function automatic logic [31:0] register_mask(input logic [11:0] offset);
    case (offset)
      12'h000: return 32'h0000_0007;
      12'h00c: return 32'h0000_0003;
      12'h010: return 32'h01ff_003f;
      12'h014, 12'h01c, 12'h024, 12'h02c, 12'h034: return 32'hffff_ffc0;
      12'h018, 12'h020, 12'h028, 12'h030, 12'h038: return 32'h0000_00ff;
      12'h03c: return 32'h000f_ffc0;
      12'h040, 12'h044, 12'h048: return 32'h0000_ffff;
      12'h04c: return 32'h00ff_ffff;
      12'h050: return 32'h0000_001f;
      12'h054, 12'h058: return 32'h0000_00ff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_default(input logic [11:0] offset);
    case (offset)
      12'h010: return 32'h010e_003c;
      12'h03c: return 32'h0000_3c00;
      12'h040: return 32'h0000_0100;
      12'h044: return 32'h0000_ffc0;
      12'h048: return 32'h0000_0040;
      12'h04c: return 32'h0000_1000;
      12'h050: return 32'h0000_0004;
      12'h054: return 32'h0000_0040;
      12'h058: return 32'h0000_0004;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int index(input logic [11:0] offset);
    return int'(offset[11:2]);
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < REGISTERS; i++) begin
      shadow[i] = register_default(12'(4 * i));
    end
  endfunction

  function automatic void shadow_write(input logic [11:0] offset, input logic [31:0] value);
    if (index(offset) < REGISTERS) begin
      shadow[index(offset)] = value & register_mask(offset);
    end

    // START reads 0
    if (offset == CTRL) begin
      shadow[index(CTRL)][0] = 1'b0;
    end
  endfunction

  function automatic longint shadow_base(input logic [11:0] offset);
    return {24'h0, shadow[index(offset) + 1][7:0], shadow[index(offset)][31:6], 6'h0};
  endfunction

  function automatic int shadow_tiles();
    return int'(shadow[index(GEOMETRY)][5:0]);
  endfunction

  function automatic int shadow_rows();
    return int'(shadow[index(GEOMETRY)][24:16]);
  endfunction

  // Change the AHB reset just after an hclk edge, like the fabric's flop
  task automatic drive_ahb_reset(input logic value);
    #(u_ahb.DRIVE_DELAY_NS);
    ahb_hresetn = value;
  endtask

  // Assert the AHB reset as late as its input budget allows, so that it reaches the core's synchronizer well
  // before the registers reset on the next edge
  task automatic drive_ahb_reset_late();
    #(AHB_INPUT_BUDGET_NS - 0.05);
    ahb_hresetn = 1'b0;
  endtask

  // Register access
  task automatic ahb_write(input logic [11:0] offset, input logic [31:0] value);
    u_ahb.write(offset, value);
  endtask

  task automatic ahb_read(input logic [11:0] offset, output logic [31:0] value);
    u_ahb.read(offset, value);
  endtask

  task automatic write_setting(input logic [11:0] offset, input logic [31:0] value);
    ahb_write(offset, value);
    shadow_write(offset, value);
  endtask

  // Wait until no start is pending before a setting is written again. Settings written while
  // STATUS.PENDING is set are ignored, so a restart that writes them at once would run on the old ones.
  localparam int START_WAIT_READS = 400;

  task automatic wait_start_taken(input string what);
    logic [31:0] status;
    for (int i = 0; i < START_WAIT_READS; i++) begin
      ahb_read(STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    report_error($sformatf("%s: STATUS.PENDING still set after %0d reads", what, START_WAIT_READS));
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] mask, input logic [31:0] want,
                                 input string what);
    logic [31:0] value;
    ahb_read(offset, value);
    if ((value & mask) != (want & mask)) begin
      report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, offset,
                             value, want, mask));
    end
  endtask

  // Read back every setting
  task automatic check_settings(input string what);
    for (int i = 0; i < REGISTERS; i++) begin
      logic [11:0] offset;
      offset = 12'(4 * i);
      if (register_mask(offset) != 0) begin
        expect_register(offset, register_mask(offset), shadow[i], what);
      end
    end
  endtask

  // Read every register at its reset value
  task automatic check_defaults(input string what);
    shadow_reset();
    check_settings(what);
    expect_register(STATUS, 32'h1, 32'h0, {what, ", STATUS.PENDING"});
    expect_register(INT_STATUS, 32'h3, 32'h0, what);
    expect_register(CYCLES, 32'hffff_ffff, 32'h0, what);
    expect_register(STALLS, 32'hffff_ffff, 32'h0, what);
  endtask

  // Count handshakes and follow frames
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (m_axi_arvalid && m_axi_arready) begin
        ar_total++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_total++;
      end
      if (m_axi_bvalid && m_axi_bready) begin
        b_total++;
      end
      if (m_axi_rvalid && !m_axi_rready) begin
        stall_total++;
      end
    end
    if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rvalid || m_axi_bvalid
        || u_memory.outstanding > 0) begin
      last_activity = cycle;
    end
    if (monitor_frame < frames_allocated) begin
      int f;
      int written;
      f = monitor_frame;
      written = w_total - frame_w_start[f];
      if (frame_first_ar[f] < 0 && m_axi_arvalid && rst_n) begin
        frame_first_ar[f] = cycle;
      end
      if (frame_quarter[f] < 0 && written >= frame_beats[f] / 4) begin
        frame_quarter[f] = cycle;
      end
      if (frame_three_quarter[f] < 0 && written >= 3 * frame_beats[f] / 4) begin
        frame_three_quarter[f] = cycle;
      end
      if (b_total >= frame_b_end[f]) begin
        frame_last_b[f] = cycle;
        frame_stall_end[f] = stall_total;
        monitor_frame++;

        // Hand over to a frame that was held behind this one
        if (monitor_frame < frames_allocated) begin
          frame_stall_start[monitor_frame] = stall_total;
          frame_ar_start[monitor_frame] = ar_total;
        end
      end
    end
  end

  // Give the port check the settings that a START will copy
  function automatic void arm_port_check(input int f, input bit first_frame);
    u_memory.port_arm(f, shadow_base(RAW_BASE), shadow_base(REF_BASE), shadow_base(VEC_IN_BASE), shadow_base(OUT_BASE),
                      shadow_base(VEC_OUT_BASE), longint'(shadow[index(STRIDE)]), shadow_tiles(), shadow_rows(),
                      first_frame);
  endfunction

  // Allocate a frame before its START is written
  function automatic int new_frame();
    int f;
    int tiles;
    int rows;
    f = frames_allocated;
    tiles = shadow_tiles();
    rows = shadow_rows();
    frame_beats[f] = 64 * tiles * rows + 4 * rows * ((tiles + 7) / 8);
    frame_pixels[f] = tiles * rows * 2048;
    frame_arm_cycle[f] = cycle;
    frame_error_start[f] = u_memory.error_responses;
    frame_first_ar[f] = -1;
    frame_last_b[f] = -1;
    frame_quarter[f] = -1;
    frame_three_quarter[f] = -1;
    frame_abandoned[f] = 0;
    if (monitor_frame < f) begin
      frame_b_end[f] = frame_b_end[f - 1] + frame_beats[f];
      frame_w_start[f] = frame_w_start[f - 1] + frame_beats[f - 1];
    end else begin
      frame_b_end[f] = b_total + frame_beats[f];
      frame_w_start[f] = w_total;
      frame_stall_start[f] = stall_total;
      frame_ar_start[f] = ar_total;
    end
    frames_allocated++;
    arm_port_check(f, shadow[index(CTRL)][1]);
    return f;
  endfunction

  function automatic void abandon_frame(input int f);
    frame_abandoned[f] = 1;
    u_memory.port_abandon(f);
    if (monitor_frame == f) begin
      monitor_frame++;
    end
  endfunction

  // Hand the frame's regions to the memory model
  task automatic set_regions();
    u_memory.set_frame(shadow_base(RAW_BASE), shadow_base(REF_BASE), shadow_base(OUT_BASE), shadow_base(VEC_IN_BASE),
                       shadow_base(VEC_OUT_BASE), longint'(shadow[index(STRIDE)]), shadow_tiles(), shadow_rows(),
                       shadow[index(CTRL)][1]);
  endtask

  // No irq where none may rise
  always @(negedge ahb_hclk) begin
    if (irq && ahb_hresetn) begin
      if (irq_forbidden) begin
        report_error("irq raised where no frame may finish");
        irq_forbidden = 0;
      end
      if (irq_hold_frame >= 0 && frame_last_b[irq_hold_frame] < 0) begin
        report_error($sformatf("irq raised before frame %0d finished its writes", irq_hold_frame + 1));
        irq_hold_frame = -1;
      end
    end
  end

  // No valid or ready just after rst_n falls
  always @(negedge rst_n) begin
    #0.001;
    if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready) begin
      report_error("AXI valid or ready still high just after rst_n fell");
    end
  end

  // Stop a run that fails too often
  always @(posedge ahb_hclk) begin
    hclk_count++;
    if (total_errors() > ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // End a hung run
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(real'(watchdog_us) * 1000.0);
    report_error($sformatf("watchdog: run still going after %0d us", watchdog_us));
    finish_run();
  end

  function automatic longint frame_timeout();
    longint base;
    base = longint'(shadow_tiles()) * shadow_rows() * 700 + 4000 + 4 * latency;

    // Allow twice the time behind W stall windows
    if (write_stall > 0) begin
      base = base * 2;
    end
    return base * (1 + longint'(backpressure) / 10);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until the AXI ports have been quiet for quiet_cycles from now
  task automatic wait_quiet(input int quiet_cycles, input longint timeout, output bit ok);
    longint deadline;
    longint start;
    deadline = cycle + timeout;
    start = cycle;
    ok = 1;
    do begin
      @(posedge clk);
    end while (cycle - (last_activity > start ? last_activity : start) < longint'(quiet_cycles) && cycle < deadline);
    if (cycle >= deadline) begin
      report_error("AXI ports never fell quiet");
      ok = 0;
    end
  endtask

  // Wait for the DONE of frame f
  task automatic wait_done(input int f, output bit ok, output longint done_cycle);
    longint deadline;
    logic [31:0] status;
    bit done;
    deadline = cycle + frame_timeout();
    done = 0;
    ok = 0;
    while (!done && cycle < deadline) begin
      if (shadow[index(INT_ENABLE)][0]) begin
        @(negedge ahb_hclk);
        if (irq) begin
          ahb_read(INT_STATUS, status);
          done = status[0];
          if (!done) begin
            repeat (8) @(posedge ahb_hclk);
          end
        end
      end else begin
        repeat (8) @(posedge ahb_hclk);
        ahb_read(INT_STATUS, status);
        done = status[0];
      end
    end
    done_cycle = cycle;
    if (!done) begin
      report_error($sformatf("frame %0d: no DONE within %0d cycles (%0d of %0d writes answered)", f + 1,
                             frame_timeout(), b_total - (frame_b_end[f] - frame_beats[f]), frame_beats[f]));
      return;
    end
    ok = 1;
  endtask

  // Check a frame after its DONE
  task automatic check_frame(input int f, input longint done_cycle, input bit keep_done);
    logic [31:0] cycles_value;
    logic [31:0] stalls_value;
    longint frame_cycles;
    longint bound_low;
    longint bound_high;
    bit error_expected;
    int stalls;

    if (frame_last_b[f] < 0) begin
      report_error($sformatf("frame %0d: DONE with %0d of %0d writes answered", f + 1,
                             b_total - (frame_b_end[f] - frame_beats[f]), frame_beats[f]));
      return;
    end
    if (w_total - frame_w_start[f] != frame_beats[f]) begin
      report_error($sformatf("frame %0d: %0d write beats, expected %0d", f + 1, w_total - frame_w_start[f],
                             frame_beats[f]));
    end

    // Check the interrupt status
    error_expected = u_memory.error_responses != frame_error_start[f];
    expect_register(INT_STATUS, 32'h3, {30'h0, error_expected, 1'b1}, $sformatf("frame %0d INT_STATUS", f + 1));

    // Mask and unmask the interrupt
    if (shadow[index(INT_ENABLE)][0]) begin
      ahb_write(INT_ENABLE, 32'h0);
      @(posedge ahb_hclk);
      @(negedge ahb_hclk);
      if (irq) begin
        report_error("irq high with INT_ENABLE clear");
      end
      ahb_write(INT_ENABLE, shadow[index(INT_ENABLE)]);
      @(posedge ahb_hclk);
      @(negedge ahb_hclk);
      if (!irq) begin
        report_error("irq low with DONE set and enabled");
      end
    end

    // Check the status once the core settles
    repeat (4) @(posedge ahb_hclk);
    expect_register(STATUS, 32'h7, 32'h0, $sformatf("frame %0d STATUS after DONE", f + 1));

    // Check the counters against the bench's own
    frame_cycles = frame_last_b[f] - frame_first_ar[f] + 1;
    bound_low = frame_cycles - 2;
    bound_high = done_cycle - frame_arm_cycle[f] + 2;
    ahb_read(CYCLES, cycles_value);
    if (longint'(cycles_value) < bound_low || longint'(cycles_value) > bound_high) begin
      report_error($sformatf("frame %0d: CYCLES %0d outside %0d to %0d", f + 1, cycles_value, bound_low, bound_high));
    end
    stalls = frame_stall_end[f] - frame_stall_start[f];
    ahb_read(STALLS, stalls_value);
    if (stalls_value != stalls) begin
      report_error($sformatf("frame %0d: STALLS %0d, bench counted %0d", f + 1, stalls_value, stalls));
    end
    $display("%0t frame %0d done in %0d cycles (first read to last response), CYCLES %0d, STALLS %0d, %0d writes",
             $realtime, f + 1, frame_cycles, cycles_value, stalls_value, w_total - frame_w_start[f]);

    // Clear the interrupt
    if (!keep_done) begin
      ahb_write(INT_STATUS, 32'h3);
      expect_register(INT_STATUS, 32'h3, 32'h0, "INT_STATUS after clear");
      @(negedge ahb_hclk);
      if (irq) begin
        report_error("irq still high after INT_STATUS was cleared");
      end
    end
  endtask

  // Print the throughput of the workload frame
  task automatic report_throughput(input int f);
    longint frame_cycles;
    longint rate;
    longint middle_cycles;
    frame_cycles = frame_last_b[f] - frame_first_ar[f] + 1;
    rate = longint'(frame_pixels[f]) * 1000 / frame_cycles;
    // The whole frame counts, fill and drain included, over a frame of the full 8K width (T=60, R=2).
    middle_cycles = frame_three_quarter[f] - frame_quarter[f];
    $display("frame %0d: %0d pixels in %0d cycles", f + 1, frame_pixels[f], frame_cycles);
    if (middle_cycles > 0) begin
      $display("middle half of the writes: %0d pixels per kcycle",
               longint'(frame_pixels[f]) * 1000 / 2 / middle_cycles);
    end
    $display("FIGURE pixels_per_kcycle %0d", rate);
    $display("FIGURE frame_cycles %0d", frame_cycles);

    // Check the rate at a read latency of 100 cycles and with no W stalls
    if (latency == 100 && write_stall == 0 && rate < 3619) begin
      report_error($sformatf("frame %0d: %0d pixels per kcycle, below 3619", f + 1, rate));
    end
  endtask

  // Start a frame from the settings in the shadow and see it through
  task automatic run_frame(input logic [31:0] ctrl, input bit keep_done, output int f);
    logic [31:0] status;
    longint done_cycle;
    bit ok;
    bit started;
    check_settings("settings before START");
    set_regions();
    f = new_frame();
    $display("%0t frame %0d: START, T %0d R %0d, %0d write beats expected", $realtime, f + 1, shadow_tiles(),
             shadow_rows(), frame_beats[f]);
    write_setting(CTRL, ctrl);

    // Follow PENDING into BUSY
    started = 0;
    for (int i = 0; i < 40 && !started; i++) begin
      ahb_read(STATUS, status);
      if (status[2:0] == 3'b010) begin
        started = 1;
      end else if (status[2:0] != 3'b001 && status[2:0] != 3'b011) begin
        report_error($sformatf("frame %0d: STATUS 0x%0h after START", f + 1, status));
        break;
      end
    end
    if (!started) begin
      report_error($sformatf("frame %0d: STATUS never showed BUSY without PENDING", f + 1));
    end
    wait_done(f, ok, done_cycle);
    if (ok) begin
      check_frame(f, done_cycle, keep_done);
    end
  endtask

  // Load the case
  task automatic load_case(output bit ok);
    string prefix;
    int fd;
    prefix = {case_dir, "/", case_name};
    u_memory.load(prefix, ok);
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      register_list[i] = {LIST_END, 32'h0};
    end
    fd = $fopen({prefix, ".regs.hex"}, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s.regs.hex", prefix));
      ok = 0;
      return;
    end
    $fclose(fd);
    $readmemh({prefix, ".regs.hex"}, register_list);
  endtask

  function automatic logic [11:0] entry_offset(input int i);
    return register_list[i][43:32];
  endfunction

  function automatic logic [31:0] entry_value(input int i);
    return register_list[i][31:0];
  endfunction

  function automatic bit entry_starts(input int i);
    return entry_offset(i) == CTRL && entry_value(i)[0];
  endfunction

  // Index of the first START in the list
  function automatic int first_start();
    for (int i = 0; i < MAX_ENTRIES && entry_offset(i) != LIST_END; i++) begin
      if (entry_starts(i)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int start_count();
    int count;
    count = 0;
    for (int i = 0; i < MAX_ENTRIES && entry_offset(i) != LIST_END; i++) begin
      count += int'(entry_starts(i));
    end
    return count;
  endfunction

  // Write the list entries before the first START
  task automatic program_settings();
    wait_start_taken("settings of the case");
    for (int i = 0; i < first_start(); i++) begin
      write_setting(entry_offset(i), entry_value(i));
    end
  endtask

  // Power on with accesses in the first cycles after the AHB reset
  task automatic power_on();
    logic [31:0] value;
    real release_time;
    #0.1;
    rst_n = 1'b0;
    repeat (6) @(posedge ahb_hclk);
    u_ahb.set_slot(0, 0, GEOMETRY, 0);
    u_ahb.set_slot(1, 1, INT_ENABLE, 32'h2);
    u_ahb.set_slot(2, 0, INT_ENABLE, 0);
    u_ahb.set_slot(3, 0, STATUS, 0);
    drive_ahb_reset(1'b1);
    u_ahb.run_now(4);
    if (u_ahb.slot_rdata[0] != register_default(GEOMETRY)) begin
      report_error($sformatf("read in the first cycle after the AHB reset: GEOMETRY 0x%08h", u_ahb.slot_rdata[0]));
    end
    if (u_ahb.slot_rdata[2][1:0] != 2'b10) begin
      report_error($sformatf("write in the second cycle after the AHB reset lost: INT_ENABLE 0x%08h",
                             u_ahb.slot_rdata[2]));
    end
    if (u_ahb.slot_rdata[3][2:0] != 3'b100) begin
      report_error($sformatf("STATUS 0x%08h while rst_n is low, expected CORE_RESET alone", u_ahb.slot_rdata[3]));
    end
    ahb_write(INT_ENABLE, 32'h0);
    check_defaults("reset value");

    // Unlisted addresses
    ahb_write(12'h070, 32'hffff_ffff);
    expect_register(12'h070, 32'hffff_ffff, 32'h0, "unlisted address");
    expect_register(12'hffc, 32'hffff_ffff, 32'h0, "unlisted address");

    // Release the core reset off the clock edge
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    release_time = $realtime;
    check_core_reset_release(release_time);
  endtask

  // STATUS.CORE_RESET must read 1 for 16 cycles after the release and then fall
  task automatic check_core_reset_release(input real release_time);
    logic [31:0] status;
    real elapsed;
    bit cleared;
    cleared = 0;
    for (int i = 0; i < 40 && !cleared; i++) begin
      ahb_read(STATUS, status);
      elapsed = (u_ahb.slot_time[0] - release_time) / period_ns;
      if (!status[2]) begin
        cleared = 1;
        if (elapsed < 16.0) begin
          report_error($sformatf("STATUS.CORE_RESET fell %0.1f cycles after the release", elapsed));
        end
      end else if (elapsed > 50.0) begin
        report_error($sformatf("STATUS.CORE_RESET still set %0.1f cycles after the release", elapsed));
        break;
      end
    end
  endtask

  // Plain run of the list
  task automatic run_list();
    int f;
    for (int i = 0; i < MAX_ENTRIES && entry_offset(i) != LIST_END; i++) begin
      if (entry_starts(i)) begin
        run_frame(entry_value(i), 0, f);
        if (case_name == "top_workload" && backpressure == 0 && frame_last_b[f] >= 0) begin
          report_throughput(f);
        end
      end else begin
        write_setting(entry_offset(i), entry_value(i));
      end
    end
  endtask

  // ERROR_CAUSE of release 1.1. Release 1.0 leaves the offset unlisted, so the clear is ignored there.
  localparam logic [11:0] CAUSE_REGISTER = 12'h064;

  function automatic logic [31:0] geometry_value(input int tiles, input int rows);
    return {7'd0, 9'(rows), 10'd0, 6'(tiles)};
  endfunction

  task automatic clear_error();
    ahb_write(INT_STATUS, 32'h2);
    ahb_write(CAUSE_REGISTER, 32'hff);
  endtask

  // Read STATUS in every hclk cycle after a core reset release. CORE_RESET must hold for 16 clk
  // cycles, fall within 50, and stay low, with no frame pending or running.
  task automatic follow_core_reset_release(input real release_time, input string what);
    bit cleared;
    real elapsed;
    cleared = 0;
    for (int batch = 0; batch < 8 && !cleared; batch++) begin
      for (int k = 0; k < u_ahb.SLOTS; k++) begin
        u_ahb.set_slot(k, 0, STATUS, 0);
      end
      @(posedge ahb_hclk);
      u_ahb.run_now(u_ahb.SLOTS);
      for (int k = 0; k < u_ahb.SLOTS; k++) begin
        elapsed = (u_ahb.slot_time[k] - release_time) / period_ns;
        if (u_ahb.slot_rdata[k][1:0] != 2'b00) begin
          report_error($sformatf("%s: STATUS 0x%08h %0.1f cycles after a core reset release", what,
                                 u_ahb.slot_rdata[k], elapsed));
        end
        if (!cleared && !u_ahb.slot_rdata[k][2]) begin
          cleared = 1;
          if (elapsed < 16.0) begin
            report_error($sformatf("%s: STATUS.CORE_RESET fell %0.1f cycles after the release", what, elapsed));
          end
        end else if (cleared && u_ahb.slot_rdata[k][2]) begin
          report_error($sformatf("%s: STATUS.CORE_RESET set again %0.1f cycles after the release", what, elapsed));
        end
      end
      if (!cleared && (u_ahb.slot_time[u_ahb.SLOTS - 1] - release_time) / period_ns > 50.0) begin
        report_error($sformatf("%s: STATUS.CORE_RESET still set 50 cycles after the release", what));
        break;
      end
    end
  endtask

  // Stop a frame in its first reads by a core reset, before it can write
  task automatic stop_by_core_reset(input string what);
    real release_time;
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b0;
    wait_cycles(4);
    @(posedge clk);
    #(period_ns * 0.53);
    rst_n = 1'b1;
    release_time = $realtime;
    follow_core_reset_release(release_time, what);
  endtask

  // Catch the address of the first read after a start
  bit           first_read_armed = 0;
  bit           first_read_seen = 0;
  logic [39:0]  first_read_address;

  always @(posedge clk) begin
    if (rst_n && first_read_armed && m_axi_arvalid && m_axi_arready) begin
      first_read_address = m_axi_araddr;
      first_read_seen = 1;
      first_read_armed = 0;
    end
  end

  // Mark the first 48 raw and reference rows of a wide frame as inputs
  function automatic void mark_start_inputs(input int tiles);
    longint stride;
    stride = longint'(shadow[index(STRIDE)]);
    for (int y = 0; y < 48; y++) begin
      for (int b = 0; b < 4 * tiles; b++) begin
        u_memory.mark(shadow_base(RAW_BASE) + y * stride + b * 64, u_memory.KIND_INPUT);
        u_memory.mark(shadow_base(REF_BASE) + y * stride + b * 64, u_memory.KIND_INPUT);
      end
    end
  endfunction

  // A start outside the limits sets INT_STATUS.ERROR alone and leaves STATUS clear
  task automatic try_refused_start(input int tiles, input int rows);
    logic [31:0] status;
    string what;
    what = $sformatf("start with T %0d R %0d", tiles, rows);
    wait_start_taken(what);
    write_setting(GEOMETRY, geometry_value(tiles, rows));
    write_setting(CTRL, 32'h3);
    expect_register(INT_STATUS, 32'h3, 32'h2, {what, ", INT_STATUS"});
    ahb_read(STATUS, status);
    if (status[2:0] != 3'b000) begin
      report_error($sformatf("%s: STATUS 0x%08h, expected the start refused", what, status));
      if (status[1:0] != 2'b00) begin
        stop_by_core_reset(what);
      end
    end
    clear_error();
    expect_register(INT_STATUS, 32'h3, 32'h0, {what, ", INT_STATUS after the clear"});
  endtask

  // A start inside the limits raises no ERROR and begins to read
  task automatic try_accepted_start(input int tiles, input int rows);
    logic [31:0] status;
    longint deadline;
    int reads;
    string what;
    what = $sformatf("start with T %0d R %0d", tiles, rows);
    wait_start_taken(what);
    write_setting(GEOMETRY, geometry_value(tiles, rows));
    mark_start_inputs(tiles);
    arm_port_check(-1, 1'b1);
    reads = ar_total;
    first_read_seen = 0;
    first_read_armed = 1;
    write_setting(CTRL, 32'h3);
    ahb_read(INT_STATUS, status);
    if (status[1:0] != 2'b00) begin
      report_error($sformatf("%s: INT_STATUS 0x%08h, expected the start taken", what, status));
      clear_error();
      return;
    end
    deadline = cycle + 400;
    while (ar_total == reads && cycle < deadline) begin
      @(posedge clk);
    end
    if (ar_total == reads) begin
      report_error($sformatf("%s: no read within 400 cycles", what));
    end
    stop_by_core_reset(what);

    // Lanes 1 to 3 wait at least 128 cycles, so the first read is lane 0's first region beat. Its region is
    // clamped to the frame's corner, and that beat lies at REF_BASE whichever lane the setup takes first.
    first_read_armed = 0;
    if (first_read_seen && longint'(first_read_address) != shadow_base(REF_BASE)) begin
      report_error($sformatf("%s: first read at 0x%010h, expected REF_BASE 0x%010h", what, first_read_address,
                             shadow_base(REF_BASE)));
    end
    expect_register(INT_STATUS, 32'h3, 32'h0, {what, ", INT_STATUS after the core reset"});
  endtask

  // Starts at and around the limits of T (1 to 60) and R (2 to 270), each bit of either field set
  // and clear on both sides. Accepted starts are stopped by a core reset before their first write.
  task automatic check_start_limits();
    logic [31:0] geometry;
    logic [31:0] ctrl;
    int refused_tiles [4];
    int refused_rows [8];
    int accepted_tiles [13];
    int accepted_rows [13];
    int reads;
    int writes;
    refused_tiles = '{0, 61, 62, 63};
    refused_rows = '{0, 1, 271, 272, 288, 320, 384, 511};
    accepted_tiles = '{1, 2, 4, 8, 16, 29, 32, 45, 53, 57, 60, 60, 1};
    accepted_rows = '{2, 4, 8, 15, 16, 32, 64, 128, 256, 263, 267, 269, 270};
    geometry = shadow[index(GEOMETRY)];
    ctrl = shadow[index(CTRL)];
    $display("%0t starts at the limits of T and R", $realtime);

    // Refused starts
    reads = ar_total;
    foreach (refused_tiles[k]) begin
      try_refused_start(refused_tiles[k], int'(geometry[24:16]));
    end
    foreach (refused_rows[k]) begin
      try_refused_start(int'(geometry[5:0]), refused_rows[k]);
    end
    wait_cycles(200);
    if (ar_total != reads) begin
      report_error("reads after refused starts");
    end

    // Accepted starts
    writes = w_total;
    foreach (accepted_tiles[k]) begin
      try_accepted_start(accepted_tiles[k], accepted_rows[k]);
    end
    wait_cycles(200);
    if (w_total != writes) begin
      report_error("writes from starts stopped by a core reset");
    end
    $display("%0t %0d starts refused, %0d taken and stopped", $realtime, $size(refused_tiles) + $size(refused_rows),
             $size(accepted_tiles));

    // Restore the case
    wait_start_taken("settings after the starts at the limits");
    write_setting(GEOMETRY, geometry);
    write_setting(CTRL, {ctrl[31:1], 1'b0});
    set_regions();
  endtask

  // Settings registers, CTRL among them for FIRST_FRAME and EXPOSURE
  function automatic bit is_setting(input int i);
    return i == index(CTRL) || (i >= index(GEOMETRY) && i < index(CYCLES));
  endfunction

  // Write a value to every setting, START left clear
  task automatic write_all_settings(input logic [31:0] value [REGISTERS]);
    for (int i = 0; i < REGISTERS; i++) begin
      if (is_setting(i)) begin
        write_setting(12'(4 * i), (i == index(CTRL)) ? {value[i][31:1], 1'b0} : value[i]);
      end
    end
  endtask

  // Check CYCLES and STALLS of a frame that ended, while a later one may run
  task automatic check_counters(input int f);
    logic [31:0] cycles_value;
    logic [31:0] stalls_value;
    longint frame_cycles;
    frame_cycles = frame_last_b[f] - frame_first_ar[f] + 1;
    ahb_read(CYCLES, cycles_value);
    if (longint'(cycles_value) < frame_cycles - 2 || longint'(cycles_value) > cycle - frame_arm_cycle[f] + 2) begin
      report_error($sformatf("frame %0d: CYCLES %0d outside %0d to %0d", f + 1, cycles_value, frame_cycles - 2,
                             cycle - frame_arm_cycle[f] + 2));
    end
    ahb_read(STALLS, stalls_value);
    if (stalls_value != frame_stall_end[f] - frame_stall_start[f]) begin
      report_error($sformatf("frame %0d: STALLS %0d, bench counted %0d", f + 1, stalls_value,
                             frame_stall_end[f] - frame_stall_start[f]));
    end
  endtask

  // A START written while a frame runs is held until that frame ends, and a START or a setting written
  // while it is pending is ignored. Every setting changes while the first frame runs on its copy.
  task automatic run_held_start();
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] saved [REGISTERS];
    logic [31:0] changed [REGISTERS];
    longint done_cycle;
    int running;
    int held;
    bit ok;
    ctrl = entry_value(first_start());
    shadow_reset();
    program_settings();
    check_settings("settings before a start held behind a frame");
    saved = shadow;
    set_regions();
    running = new_frame();
    $display("%0t frame %0d: START, a second to be held behind it", $realtime, running + 1);
    write_setting(CTRL, ctrl);
    for (int i = 0; i < 40; i++) begin
      ahb_read(STATUS, status);
      if (status[2:0] == 3'b010) begin
        break;
      end
    end
    if (status[2:0] != 3'b010) begin
      report_error($sformatf("frame %0d: STATUS 0x%08h, expected BUSY alone", running + 1, status));
    end

    // Change every setting for the first half of the frame
    foreach (changed[i]) begin
      changed[i] = ~saved[i];
    end
    write_all_settings(changed);
    check_settings("settings changed while a frame runs");
    while (w_total - frame_w_start[running] < frame_beats[running] / 2
           && cycle - frame_arm_cycle[running] < frame_timeout()) begin
      @(posedge clk);
    end
    write_all_settings(saved);

    // Hold a start, then try a second START and a setting while it is pending
    held = new_frame();
    write_setting(CTRL, ctrl);
    expect_register(STATUS, 32'h7, 32'h3, "STATUS with a start held behind a running frame");
    ahb_write(CTRL, ctrl);
    ahb_write(GAIN, ~saved[index(GAIN)]);
    ahb_write(GEOMETRY, geometry_value(0, 0));
    check_settings("settings written while PENDING");
    expect_register(INT_STATUS, 32'h3, 32'h0, "INT_STATUS with a start held behind a running frame");
    if (frame_last_b[running] >= 0) begin
      report_error("frame finished before its start was held; the case is too short");
    end

    // The running frame ends with DONE, and the held one follows
    wait_done(running, ok, done_cycle);
    if (ok) begin
      if (frame_last_b[running] < 0 || w_total - frame_w_start[running] < frame_beats[running]) begin
        report_error($sformatf("frame %0d: DONE before its writes were answered", running + 1));
      end
      check_counters(running);
      $display("%0t frame %0d done, frame %0d held behind it", $realtime, running + 1, held + 1);
      ahb_write(INT_STATUS, 32'h1);
      expect_register(INT_STATUS, 32'h1, 32'h0, "INT_STATUS.DONE of the first frame cleared");
      for (int i = 0; i < 40; i++) begin
        ahb_read(STATUS, status);
        if (status[1:0] == 2'b10) begin
          break;
        end
      end
      if (status[2:0] != 3'b010) begin
        report_error($sformatf("frame %0d: STATUS 0x%08h, expected BUSY alone once the held start is taken",
                               held + 1, status));
      end
    end
    wait_done(held, ok, done_cycle);
    if (ok) begin
      check_frame(held, done_cycle, 0);
    end

    // No third frame from the START written while PENDING
    irq_forbidden = 1;
    wait_cycles(1500);
    if (w_total != frame_w_start[held] + frame_beats[held]) begin
      report_error("writes after the held frame");
    end
    expect_register(STATUS, 32'h7, 32'h0, "STATUS after the held frame");
    irq_forbidden = 0;
  endtask

  // Write every setting with ones and with alternate bits and read it back, then check that an AHB
  // reset brings every register back from ones to its reset value
  task automatic check_register_fields();
    logic [31:0] pattern [3];
    logic [31:0] value [REGISTERS];
    pattern = '{32'haaaa_aaaa, 32'h5555_5555, 32'hffff_ffff};
    $display("%0t register fields", $realtime);
    foreach (pattern[p]) begin
      foreach (value[i]) begin
        value[i] = pattern[p];
      end
      write_all_settings(value);
      write_setting(INT_ENABLE, pattern[p]);
      check_settings($sformatf("settings written with 0x%08h", pattern[p]));
    end

    // Pulse the AHB reset while every setting holds ones
    @(posedge ahb_hclk);
    drive_ahb_reset(1'b0);
    repeat (3) @(posedge ahb_hclk);
    drive_ahb_reset(1'b1);
    check_defaults("reset value after an AHB reset from ones");
  endtask

  // Core reset alone, idle and in mid-traffic
  task automatic run_core_reset();
    logic [31:0] ctrl;
    logic [31:0] cycles_value;
    real release_time;
    int f;
    int ar_before;
    int w_before;
    ctrl = entry_value(first_start());
    program_settings();
    run_frame(ctrl, 0, f);
    ahb_read(CYCLES, cycles_value);

    // Reset while idle after an odd number of starts
    $display("%0t core reset while idle", $realtime);
    irq_forbidden = 1;
    @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b0;
    wait_cycles(30);
    expect_register(STATUS, 32'h7, 32'h4, "STATUS in an idle core reset");
    @(posedge clk);
    #(period_ns * 0.23);
    rst_n = 1'b1;
    check_core_reset_release($realtime);
    ar_before = ar_total;
    wait_cycles(1500);
    if (ar_total != ar_before || w_total != frame_w_start[f] + frame_beats[f]) begin
      report_error("AXI traffic after a core reset while idle");
    end
    expect_register(INT_STATUS, 32'h3, 32'h0, "INT_STATUS after an idle core reset");
    irq_forbidden = 0;

    // Start a frame and a held start, then reset in mid-traffic
    set_regions();
    f = new_frame();
    $display("%0t frame %0d: START, to be stopped by a core reset", $realtime, f + 1);
    write_setting(CTRL, ctrl);
    while (w_total - frame_w_start[f] < frame_beats[f] / 3 && cycle - frame_arm_cycle[f] < frame_timeout()) begin
      @(posedge clk);
    end
    ahb_write(CTRL, ctrl);
    expect_register(STATUS, 32'h3, 32'h3, "STATUS with a start held behind a running frame");
    irq_forbidden = 1;
    @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    abandon_frame(f);
    $display("%0t core reset after %0d of %0d writes, %0d reads outstanding", $realtime, w_total - frame_w_start[f],
             frame_beats[f], u_memory.read_beat_q.size());

    // Check the registers while the core is held
    repeat (8) @(posedge ahb_hclk);
    expect_register(STATUS, 32'h7, 32'h4, "STATUS in a core reset (pending start dropped)");
    ahb_write(CTRL, ctrl);
    expect_register(STATUS, 32'h7, 32'h4, "STATUS after START in a core reset");
    check_settings("settings kept through a core reset");
    expect_register(CYCLES, 32'hffff_ffff, cycles_value, "CYCLES kept through a core reset");

    // Release, with an access in the first hclk cycle after it
    @(posedge clk);
    #(period_ns * 0.47);
    rst_n = 1'b1;
    release_time = $realtime;
    @(posedge ahb_hclk);
    u_ahb.set_slot(0, 1, INT_ENABLE, shadow[index(INT_ENABLE)]);
    u_ahb.set_slot(1, 0, STATUS, 0);
    u_ahb.run_now(2);
    if (!u_ahb.slot_rdata[1][2]) begin
      report_error("STATUS.CORE_RESET clear in the first cycles after the release");
    end
    check_core_reset_release(release_time);

    // No traffic and no DONE from the stopped frame
    ar_before = ar_total;
    w_before = w_total;
    wait_cycles(2000);
    if (ar_total != ar_before || w_total != w_before || m_axi_awvalid || m_axi_wvalid) begin
      report_error("AXI traffic after a core reset in mid-traffic");
    end
    expect_register(INT_STATUS, 32'h3, 32'h0, "INT_STATUS after a core reset in mid-traffic");
    expect_register(STATUS, 32'h7, 32'h0, "STATUS after a core reset in mid-traffic");
    irq_forbidden = 0;

    // A new frame completes
    run_frame(ctrl, 0, f);
  endtask

  // AHB reset alone during a frame
  task automatic run_ahb_reset();
    logic [31:0] ctrl;
    logic [31:0] value;
    int f;
    int held;
    longint done_cycle;
    bit ok;
    ctrl = entry_value(first_start());
    program_settings();
    run_frame(ctrl, 1, f);
    if (!shadow[index(INT_ENABLE)][0]) begin
      report_error("the case must enable the DONE interrupt");
    end

    // Start the next frame with DONE still set
    set_regions();
    f = new_frame();
    $display("%0t frame %0d: START, to be cut off from the registers by an AHB reset", $realtime, f + 1);
    write_setting(CTRL, ctrl);
    while (w_total - frame_w_start[f] < frame_beats[f] / 4 && cycle - frame_arm_cycle[f] < frame_timeout()) begin
      @(posedge clk);
    end
    @(negedge ahb_hclk);
    if (!irq) begin
      report_error("irq low before the AHB reset with DONE set");
    end

    // Pulse the AHB reset
    @(posedge ahb_hclk);
    drive_ahb_reset(1'b0);
    $display("%0t AHB reset after %0d of %0d writes", $realtime, w_total - frame_w_start[f], frame_beats[f]);
    repeat (3) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    if (irq) begin
      report_error("irq still high in the AHB reset");
    end
    @(posedge ahb_hclk);
    irq_forbidden = 1;
    u_ahb.set_slot(0, 1, INT_ENABLE, 32'h3);
    u_ahb.set_slot(1, 0, STRIDE, 0);
    u_ahb.set_slot(2, 0, INT_ENABLE, 0);
    u_ahb.set_slot(3, 0, STATUS, 0);
    drive_ahb_reset(1'b1);
    u_ahb.run_now(4);
    if (u_ahb.slot_rdata[1] != register_default(STRIDE)) begin
      report_error($sformatf("read in the second cycle after the AHB reset: STRIDE 0x%08h", u_ahb.slot_rdata[1]));
    end
    if (u_ahb.slot_rdata[2][1:0] != 2'b11) begin
      report_error($sformatf("write in the first cycle after the AHB reset lost: INT_ENABLE 0x%08h",
                             u_ahb.slot_rdata[2]));
    end
    if (u_ahb.slot_rdata[3][0]) begin
      report_error("STATUS.PENDING set after the AHB reset");
    end
    ahb_write(INT_ENABLE, 32'h0);
    check_defaults("reset value after an AHB reset");
    if (frame_last_b[f] >= 0) begin
      report_error("frame finished before the settings could be written again; the case is too short");
    end

    // Program and start the next frame while this one runs
    program_settings();
    held = new_frame();
    irq_hold_frame = held;
    irq_forbidden = 0;
    write_setting(CTRL, ctrl);
    expect_register(STATUS, 32'h1, 32'h1, "STATUS.PENDING with a start held behind a running frame");
    ahb_write(CTRL, ctrl);
    value = shadow[index(GAIN)];
    ahb_write(GAIN, ~value);
    expect_register(GAIN, 32'hffff, value, "GAIN written while PENDING");

    // The cut-off frame finishes without DONE and without CYCLES
    while (frame_last_b[f] < 0 && cycle - frame_arm_cycle[f] < frame_timeout()) begin
      @(posedge clk);
    end
    if (frame_last_b[f] < 0) begin
      report_error($sformatf("frame %0d did not finish its writes after the AHB reset", f + 1));
    end else begin
      $display("%0t frame %0d finished its writes after the AHB reset", $realtime, f + 1);
      repeat (20) @(posedge ahb_hclk);
      expect_register(CYCLES, 32'hffff_ffff, 32'h0, "CYCLES after the frame cut off by the AHB reset");
    end

    // The held frame raises the only DONE
    wait_done(held, ok, done_cycle);
    if (ok) begin
      check_frame(held, done_cycle, 0);
    end
    irq_hold_frame = -1;
    irq_forbidden = 1;
    wait_cycles(1500);
    if (w_total != frame_w_start[held] + frame_beats[held]) begin
      report_error("writes after the held frame");
    end
    irq_forbidden = 0;
  endtask

  // AHB reset pulses in the cycles after START. Four hclk cycles span almost exactly eleven clk cycles, so the
  // START edge is chosen by its count modulo four to try four phases of the two clocks. Half the pulses fall late
  // in their cycle, at the end of the input budget.
  task automatic run_start_reset();
    logic [31:0] ctrl;
    logic [31:0] geometry;
    int discarded;
    int completed;
    int f;
    bit ok;
    ctrl = entry_value(first_start());
    discarded = 0;
    completed = 0;
    for (int i = 0; i <= 24; i++) begin
      int offset;
      int phase;
      int width;
      bit late;
      int reads;
      int writes;
      int mismatches;
      int count;
      string timing;
      offset = (i < 24) ? 1 + i / 8 : 40;
      phase = i % 4;
      late = ((i / 4) % 2) == 1;
      width = (i % 3 == 2) ? 2 : 1;
      timing = late ? ", late" : "";

      // Program and start on an edge of the chosen phase
      shadow_reset();
      program_settings();
      set_regions();
      u_memory.clear_written();
      f = new_frame();
      do begin
        @(posedge ahb_hclk);
      end while (hclk_count % 4 != longint'(phase));
      u_ahb.set_slot(0, 1, CTRL, ctrl);
      u_ahb.run_now(1);
      shadow_write(CTRL, ctrl);

      // Pulse the AHB reset offset cycles after the write
      repeat (offset) @(posedge ahb_hclk);
      if (!late) begin
        drive_ahb_reset(1'b0);
      end else begin
        drive_ahb_reset_late();
      end
      repeat (width) @(posedge ahb_hclk);
      u_ahb.set_slot(0, 0, STATUS, 0);
      u_ahb.set_slot(1, 1, INT_ENABLE, 32'h3);
      drive_ahb_reset(1'b1);
      u_ahb.run_now(2);
      irq_forbidden = 1;
      if (u_ahb.slot_rdata[0][0]) begin
        report_error("STATUS.PENDING set in the first cycle after the AHB reset");
      end

      // Either nothing or a whole frame on the written settings
      wait_quiet(500, frame_timeout(), ok);
      reads = ar_total - frame_ar_start[f];
      writes = w_total - frame_w_start[f];
      if (reads == 0 && writes == 0) begin
        abandon_frame(f);
        discarded++;
        $display("%0t pulse %0d hclk cycles after START, phase %0d%s: start discarded", $realtime, offset, phase,
                 timing);
      end else if (writes == frame_beats[f] && frame_last_b[f] >= 0) begin
        completed++;
        u_memory.compare_written(mismatches, count);
        $display("%0t pulse %0d hclk cycles after START, phase %0d%s: frame ran, %0d beats written, %0d differ",
                 $realtime, offset, phase, timing, count, mismatches);
        if (mismatches != 0) begin
          report_error("frame after an AHB reset pulse wrote data of mixed settings");
        end
      end else begin
        abandon_frame(f);
        report_error($sformatf("pulse %0d hclk cycles after START: %0d reads and %0d of %0d writes", offset, reads,
                               writes, frame_beats[f]));
      end
      if (offset >= 40 && writes == 0) begin
        report_error("start discarded by an AHB reset long after the frame began");
      end
      expect_register(INT_STATUS, 32'h3, 32'h0, "INT_STATUS after an AHB reset pulse");
      irq_forbidden = 0;
    end
    $display("%0t pulses done: %0d starts discarded, %0d frames ran", $realtime, discarded, completed);

    // Refused starts
    shadow_reset();
    program_settings();
    geometry = shadow[index(GEOMETRY)];
    for (int k = 0; k < 3; k++) begin
      logic [31:0] bad;
      int reads;
      bad = (k == 0) ? {geometry[31:6], 6'd0} : (k == 1) ? {geometry[31:6], 6'd61} : {7'h0, 9'd1, geometry[15:0]};
      wait_start_taken("refused start after AHB reset pulses");
      write_setting(GEOMETRY, bad);
      reads = ar_total;
      write_setting(CTRL, ctrl);
      expect_register(INT_STATUS, 32'h3, 32'h2, $sformatf("INT_STATUS after a refused start, GEOMETRY 0x%08h", bad));
      expect_register(STATUS, 32'h3, 32'h0, "STATUS after a refused start");
      wait_cycles(300);
      if (ar_total != reads) begin
        report_error("reads after a refused start");
      end
      ahb_write(INT_STATUS, 32'h2);
    end
    wait_start_taken("settings after refused starts");
    write_setting(GEOMETRY, geometry);

    // A proper start works
    run_frame(ctrl, 0, f);
  endtask

  // Main sequence
  initial begin
    bit ok;
    int mismatches;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_last_b[f] = -1;
      frame_first_ar[f] = -1;
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("wstall=%d", write_stall));
    void'($value$plusargs("latency=%d", latency));
    $timeformat(-9, 1, " ns", 0);
    shadow_reset();
    $display("case %s, latency %0d, backpressure %0d%%, W stalls of %0d cycles, reset %s, clk %0.3f ns", case_name,
             latency, backpressure, write_stall, reset_kind == "" ? "none" : reset_kind, period_ns);
    load_case(ok);
    if (ok && first_start() < 0) begin
      report_error("the register list starts no frame");
      ok = 0;
    end
    if (ok && reset_kind != "" && start_count() != 1) begin
      report_error("reset runs need a case of one frame");
      ok = 0;
    end

    if (ok) begin
      power_on();
      case (reset_kind)
        "": begin
          run_list();
          if (case_name == "top_first" && backpressure == 0) begin
            run_held_start();
          end
        end
        "core": begin
          run_core_reset();
          check_start_limits();
        end
        "ahb": begin
          run_ahb_reset();
          check_register_fields();
        end
        "start": run_start_reset();
        default: report_error($sformatf("unknown reset run %s", reset_kind));
      endcase

      // Compare the whole memory
      wait_cycles(100);
      if (u_memory.outstanding != 0) begin
        report_error("AXI transfers outstanding at the end");
      end
      u_memory.compare(mismatches);
      $display("%0t memory compared: %0d beats differ, %0d reads, %0d writes, %0d error responses", $realtime,
               mismatches, u_memory.reads, u_memory.writes, u_memory.error_responses);
      if (mismatches != 0) begin
        report_error($sformatf("%0d beats differ from %s.exp.hex", mismatches, case_name));
      end
    end
    finish_run();
  end

endmodule
