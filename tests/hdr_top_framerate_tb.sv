// Full-frame rate testbench

`timescale 1ns/1ps

module hdr_top_framerate_tb #(
  parameter int RESTART_HCLK = 800
);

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

  // Cycles a frame for 8K120 at 1.1 GHz (1.1e9 / 120), 60 tiles by 270 rows
  localparam longint FRAME_BUDGET = 9166667;
  localparam int FULL_TILES = 60;
  localparam int FULL_ROWS = 270;

  localparam int MAX_FRAMES = 8;
  localparam int ERROR_LIMIT = 40;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real DRIVE_DELAY_NS = 0.2;

  // Address windows by bits 39:32, one a buffer
  localparam logic [7:0] RAW_WINDOW = 8'h01;
  localparam logic [7:0] MERGED_A = 8'h02;
  localparam logic [7:0] MERGED_B = 8'h03;
  localparam logic [7:0] VECTORS_A = 8'h04;
  localparam logic [7:0] VECTORS_B = 8'h05;

  // Options
  int      tiles = FULL_TILES;
  int      rows = FULL_ROWS;
  int      frames = 3;
  int      restart_hclk = RESTART_HCLK;
  int      latency = 100;
  int      progress_cycles = 500000;
  int      motion = 1;
  longint  budget_cycles = FRAME_BUDGET;
  real     period_ns = 0.909;

  // Clocks and resets
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b0;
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
  logic         m_axi_arready = 1'b1;
  logic [2:0]   m_axi_rid = '0;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b1;
  logic         m_axi_rvalid = 1'b0;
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
  logic         m_axi_awready = 1'b1;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [2:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;

  // AHB-Lite and the rest
  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [11:0]  ahb_haddr = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (84'd0),
    .scan_out        (scan_out)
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
      #(HCLK_PERIOD_NS / 2.0);
      ahb_hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // Bench state
  int      errors = 0;
  longint  cycle = 0;
  int      reads = 0;
  int      read_beats = 0;
  int      writes = 0;
  int      responses = 0;
  int      stall_cycles = 0;
  bit      rate_met = 0;

  // Buffers of the running frame, as the memory checks them
  bit          frame_running = 0;
  int          frame_number = 0;
  bit          first_frame = 1;
  logic [7:0]  ref_window = MERGED_A;
  logic [7:0]  out_window = MERGED_B;
  logic [7:0]  vec_in_window = VECTORS_A;
  logic [7:0]  vec_out_window = VECTORS_B;

  // Per-frame record
  longint  start_cycle [MAX_FRAMES + 1];
  longint  done_cycle [MAX_FRAMES];
  longint  first_read_cycle [MAX_FRAMES];
  longint  last_response_cycle [MAX_FRAMES];
  int      frame_reads [MAX_FRAMES];
  int      frame_writes [MAX_FRAMES];
  int      frame_stalls [MAX_FRAMES];
  int      reads_at_start [MAX_FRAMES];
  int      writes_at_start [MAX_FRAMES];
  int      stalls_at_start [MAX_FRAMES];
  logic [31:0] cycles_register [MAX_FRAMES];
  logic [31:0] stalls_register [MAX_FRAMES];

  task automatic report_error(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0t ERROR: %s", $realtime, message);
    end
  endtask

  function automatic int frame_write_beats();
    return 64 * tiles * rows + 4 * rows * ((tiles + 7) / 8);
  endfunction

  function automatic longint frame_budget();
    return (budget_cycles * tiles * rows + longint'(FULL_TILES) * FULL_ROWS / 2) / (longint'(FULL_TILES) * FULL_ROWS);
  endfunction

  // Cheap 32-bit hash
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Make a beat from its address. Raw frames change with the frame and short exposures are darker. Merged
  // words keep exponents 0 to 9, and vector entries are even and inside the search range, or zero for a still
  // scene (+motion=0).
  function automatic logic [511:0] beat_data(input logic [39:0] address, input int frame);
    logic [511:0] data;
    logic [31:0] base;
    logic [31:0] word [16];
    base = address[37:6] * 32'h9E3779B1;
    if (address[39:32] == RAW_WINDOW) begin
      base = base ^ mix(32'(frame) + 32'h5bd1e995);
    end
    for (int k = 0; k < 16; k++) begin
      word[k] = mix(base + 32'(k));
    end
    data = '0;
    case (address[39:32])
      RAW_WINDOW: begin
        for (int k = 0; k < 16; k++) begin
          data[32 * k +: 32] = (frame % 2 == 1) ? (word[k] >> 2) & 32'h3fff_3fff : word[k];
        end
      end
      MERGED_A, MERGED_B: begin
        for (int w = 0; w < 4; w++) begin
          for (int i = 0; i < 4; i++) begin
            data[128 * w + 30 * i +: 15] = word[4 * w + i][14:0];
            data[128 * w + 30 * i + 15 +: 15] = word[4 * w + i][29:15];
          end
          data[128 * w + 120 +: 5] = 5'(int'(word[4 * w][31:28]) % 10);
        end
      end
      VECTORS_A, VECTORS_B: begin
        for (int k = 0; k < 16 && motion != 0; k++) begin
          data[32 * k +: 8] = 8'(2 * (int'(word[k][7:0]) % 28) - 24);
          data[32 * k + 8 +: 8] = 8'(2 * (int'(word[k][15:8]) % 15) - 14);
          data[32 * k + 16 +: 16] = 16'(int'(word[k][31:16]) % 16321);
        end
      end
      default: data = '0;
    endcase
    return data;
  endfunction

  // Address inside a frame buffer or a vector buffer
  function automatic bit in_frame(input logic [31:0] offset);
    longint row;
    longint column;
    row = longint'(offset) / 15360;
    column = longint'(offset) % 15360;
    return row < longint'(rows) * 16 && column < longint'(tiles) * 256;
  endfunction

  function automatic bit in_vectors(input logic [31:0] offset);
    return longint'(offset) < longint'(rows) * 2048;
  endfunction

  // Check a read request
  task automatic check_read(input logic [39:0] address);
    logic [7:0] window;
    bit ok;
    if (m_axi_arid != 0 || m_axi_arlen != 0 || m_axi_arsize != 6 || m_axi_arburst != 1) begin
      report_error($sformatf("AR fields id %0d len %0d size %0d burst %0d", m_axi_arid, m_axi_arlen, m_axi_arsize,
                             m_axi_arburst));
    end
    if (address[5:0] != 0) begin
      report_error($sformatf("AR address 0x%010h not 64-byte aligned", address));
    end
    window = address[39:32];
    ok = (window == RAW_WINDOW || window == ref_window) && in_frame(address[31:0]);
    ok = ok || (window == vec_in_window && !first_frame && in_vectors(address[31:0]));
    if (!ok || !frame_running) begin
      report_error($sformatf("AR address 0x%010h outside the inputs of frame %0d", address, frame_number + 1));
    end
  endtask

  // Check a write request
  task automatic check_write(input logic [39:0] address);
    logic [7:0] window;
    bit ok;
    if (m_axi_awid != 0 || m_axi_awlen != 0 || m_axi_awsize != 6 || m_axi_awburst != 1) begin
      report_error($sformatf("AW fields id %0d len %0d size %0d burst %0d", m_axi_awid, m_axi_awlen, m_axi_awsize,
                             m_axi_awburst));
    end
    if (address[5:0] != 0) begin
      report_error($sformatf("AW address 0x%010h not 64-byte aligned", address));
    end
    window = address[39:32];
    ok = (window == out_window && in_frame(address[31:0])) || (window == vec_out_window && in_vectors(address[31:0]));
    if (!ok || !frame_running) begin
      report_error($sformatf("AW address 0x%010h outside the outputs of frame %0d", address, frame_number + 1));
    end
  endtask

  // Memory: reads in order after the latency, writes checked and dropped
  logic [39:0] read_address_q [$];
  longint      read_due_q [$];
  int          write_address_count = 0;
  int          write_data_count = 0;
  int          response_due = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      read_address_q.delete();
      read_due_q.delete();
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
      write_address_count = 0;
      write_data_count = 0;
      response_due = 0;
    end else begin
      // Take a read
      if (m_axi_arvalid && m_axi_arready) begin
        check_read(m_axi_araddr);
        if (reads == reads_at_start[frame_number]) begin
          first_read_cycle[frame_number] = cycle;
        end
        read_address_q.push_back(m_axi_araddr);
        read_due_q.push_back(cycle + longint'(latency));
        reads++;
      end

      // Return reads in order
      if (m_axi_rvalid && m_axi_rready) begin
        read_beats++;
      end
      if (m_axi_rvalid && !m_axi_rready) begin
        stall_cycles++;
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        if (read_due_q.size() > 0 && read_due_q[0] <= cycle + 1) begin
          void'(read_due_q.pop_front());
          m_axi_rdata <= beat_data(read_address_q.pop_front(), frame_number);
          m_axi_rvalid <= 1'b1;
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end

      // Take writes
      if (m_axi_awvalid && m_axi_awready) begin
        check_write(m_axi_awaddr);
        write_address_count++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (!m_axi_wlast) begin
          report_error("W beat without WLAST");
        end
        write_data_count++;
        writes++;
      end
      while (write_address_count > 0 && write_data_count > 0) begin
        write_address_count--;
        write_data_count--;
        response_due++;
      end

      // Answer writes the cycle after their pair is complete
      if (m_axi_bvalid && m_axi_bready) begin
        responses++;
        if (responses - writes_at_start[frame_number] == frame_write_beats()) begin
          last_response_cycle[frame_number] = cycle;
        end
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        if (response_due > 0) begin
          response_due--;
          m_axi_bvalid <= 1'b1;
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end
    end

    // Report progress
    if (progress_cycles > 0 && cycle % longint'(progress_cycles) == 0) begin
      $display("%0d cycles: frame %0d, %0d of %0d write beats, %0d reads", cycle, frame_number + 1,
               writes - writes_at_start[frame_number], frame_write_beats(), reads - reads_at_start[frame_number]);
      $fflush();
    end
  end

  // AHB-Lite transfer from the current hclk edge, ending on the edge that completes its data phase. Inputs change
  // a little after the edge, as they would behind a flop of the fabric.
  task automatic ahb_transfer(input bit is_write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = is_write;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    @(posedge ahb_hclk);

    // Data phase
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    if (is_write) begin
      ahb_hwdata = wdata;
    end
    @(negedge ahb_hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      report_error($sformatf("access to 0x%03h: hreadyout %0d hresp %0d", address, ahb_hreadyout, ahb_hresp));
    end
    rdata = ahb_hrdata;
    @(posedge ahb_hclk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'h0, value);
  endtask

  // Frame settings: buffers swap every frame, and exposures alternate long and short
  function automatic logic [31:0] ctrl_settings(input int f);
    return {29'h0, f % 2 == 1, f == 0, 1'b0};
  endfunction

  task automatic program_frame(input int f);
    bit odd;
    odd = f % 2 == 1;
    ahb_write(RAW_BASE, 32'h0);
    ahb_write(RAW_BASE + 4, {24'h0, RAW_WINDOW});
    ahb_write(REF_BASE, 32'h0);
    ahb_write(REF_BASE + 4, {24'h0, odd ? MERGED_B : MERGED_A});
    ahb_write(OUT_BASE, 32'h0);
    ahb_write(OUT_BASE + 4, {24'h0, odd ? MERGED_A : MERGED_B});
    ahb_write(VEC_IN_BASE, 32'h0);
    ahb_write(VEC_IN_BASE + 4, {24'h0, odd ? VECTORS_B : VECTORS_A});
    ahb_write(VEC_OUT_BASE, 32'h0);
    ahb_write(VEC_OUT_BASE + 4, {24'h0, odd ? VECTORS_A : VECTORS_B});
    ahb_write(GAIN, odd ? 32'h0400 : 32'h0100);
    ahb_write(CTRL, ctrl_settings(f));
  endtask

  // Write START and note the cycle in which the write completes
  task automatic start_frame(input int f);
    bit odd;
    odd = f % 2 == 1;
    frame_number = f;
    first_frame = f == 0;
    ref_window = odd ? MERGED_B : MERGED_A;
    out_window = odd ? MERGED_A : MERGED_B;
    vec_in_window = odd ? VECTORS_B : VECTORS_A;
    vec_out_window = odd ? VECTORS_A : VECTORS_B;
    if (f < MAX_FRAMES) begin
      reads_at_start[f] = reads;
      writes_at_start[f] = writes;
      stalls_at_start[f] = stall_cycles;
      first_read_cycle[f] = -1;
      last_response_cycle[f] = -1;
    end
    frame_running = 1;
    ahb_write(CTRL, ctrl_settings(f) | 32'h1);
    start_cycle[f] = cycle;
  endtask

  // Wait for irq, sampled in the middle of the hclk cycle, and return on the next edge
  task automatic wait_irq(input int f, output bit ok);
    longint deadline;
    deadline = cycle + 2 * frame_budget() + 200000;
    ok = 0;
    while (!ok && cycle < deadline) begin
      @(negedge ahb_hclk);
      ok = irq;
    end
    @(posedge ahb_hclk);
    if (!ok) begin
      report_error($sformatf("frame %0d: no irq within %0d cycles", f + 1, deadline - start_cycle[f]));
    end
  endtask

  // Serve the interrupt: status, counters and the next frame's settings
  task automatic serve_interrupt(input int f);
    logic [31:0] value;
    ahb_read(INT_STATUS, value);
    if (value[1:0] != 2'b01) begin
      report_error($sformatf("frame %0d: INT_STATUS 0x%0h", f + 1, value));
    end
    ahb_write(INT_STATUS, 32'h3);
    ahb_read(CYCLES, cycles_register[f]);
    ahb_read(STALLS, stalls_register[f]);
    ahb_read(STATUS, value);
    if (value[2:0] != 3'b000) begin
      report_error($sformatf("frame %0d: STATUS 0x%0h after DONE", f + 1, value));
    end
    program_frame(f + 1);
  endtask

  // Check the frame's traffic and counters
  task automatic check_frame(input int f);
    longint start_to_done;
    frame_reads[f] = reads - reads_at_start[f];
    frame_writes[f] = writes - writes_at_start[f];
    frame_stalls[f] = stall_cycles - stalls_at_start[f];
    start_to_done = done_cycle[f] - start_cycle[f];
    if (frame_writes[f] != frame_write_beats() || responses - writes_at_start[f] != frame_write_beats()) begin
      report_error($sformatf("frame %0d: %0d write beats and %0d responses, expected %0d", f + 1, frame_writes[f],
                             responses - writes_at_start[f], frame_write_beats()));
    end
    if (read_beats != reads) begin
      report_error($sformatf("frame %0d: %0d reads still unanswered at DONE", f + 1, reads - read_beats));
    end
    if (stalls_register[f] != 32'(frame_stalls[f])) begin
      report_error($sformatf("frame %0d: STALLS %0d, bench counted %0d", f + 1, stalls_register[f], frame_stalls[f]));
    end
    if (longint'(cycles_register[f]) > start_to_done
        || longint'(cycles_register[f]) < last_response_cycle[f] - first_read_cycle[f]) begin
      report_error($sformatf("frame %0d: CYCLES %0d outside %0d to %0d", f + 1, cycles_register[f],
                             last_response_cycle[f] - first_read_cycle[f], start_to_done));
    end
    $display("%0d cycles: frame %0d done, START to DONE %0d cycles, CYCLES %0d, STALLS %0d, %0d reads, %0d writes",
             cycle, f + 1, start_to_done, cycles_register[f], stalls_register[f], frame_reads[f], frame_writes[f]);
    $fflush();
  endtask

  // Power on and wait for the core to leave reset
  task automatic power_on();
    logic [31:0] value;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (6) @(posedge ahb_hclk);
    #(DRIVE_DELAY_NS);
    ahb_hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    @(posedge ahb_hclk);
    value = 32'h4;
    for (int i = 0; i < 40 && value[2]; i++) begin
      ahb_read(STATUS, value);
    end
    if (value[2]) begin
      report_error("STATUS.CORE_RESET still set after the release");
    end
  endtask

  // Print the figures and the verdict
  task automatic report();
    real    clock_ghz;
    longint worst;
    longint budget;
    longint margin;
    longint pixels;
    longint restart_cycles;
    restart_cycles = longint'(real'(restart_hclk) * HCLK_PERIOD_NS / period_ns + 0.5);
    pixels = longint'(tiles) * rows * 512;
    worst = 0;
    $display("");
    $display("geometry T %0d R %0d (%0d x %0d), read latency %0d cycles, motion %0d", tiles, rows, tiles * 128,
             rows * 16, latency, motion);
    $display("software restart %0d hclk cycles (%0.0f ns, %0d clk cycles) from irq to the START write",
             restart_hclk, real'(restart_hclk) * HCLK_PERIOD_NS, restart_cycles);
    $display("");
    $display("frame  START-DONE  START-START  CYCLES     STALLS  START-read  read-response  response-irq  lane px/kcycle");
    for (int f = 0; f < frames; f++) begin
      longint busy;
      busy = last_response_cycle[f] - first_read_cycle[f] + 1;
      $display("%5d  %10d  %11d  %9d  %6d  %10d  %13d  %12d  %14d", f + 1, done_cycle[f] - start_cycle[f],
               start_cycle[f + 1] - start_cycle[f], cycles_register[f], stalls_register[f],
               first_read_cycle[f] - start_cycle[f], busy, done_cycle[f] - last_response_cycle[f],
               pixels * 1000 / busy);
      if (f > 0 && start_cycle[f + 1] - start_cycle[f] > worst) begin
        worst = start_cycle[f + 1] - start_cycle[f];
      end
    end
    if (frames < 2) begin
      worst = start_cycle[1] - start_cycle[0];
    end
    budget = frame_budget();
    margin = budget - worst;
    clock_ghz = real'(budget_cycles) * 120.0 / 1.0e9;
    $display("");
    $display("FIGURE start_to_start_cycles %0d", worst);
    if (tiles == FULL_TILES && rows == FULL_ROWS) begin
      $display("budget %0d cycles (120 frames/s at %g GHz)", budget, clock_ghz);
    end else begin
      $display("budget %0d cycles (120 frames/s at %g GHz, pro rata for T %0d R %0d)", budget, clock_ghz, tiles, rows);
    end
    $display("margin %0d cycles (%0.3f%%)", margin, 100.0 * real'(margin) / real'(budget));
    rate_met = worst > 0 && margin >= 0;
    if (rate_met) begin
      $display("FRAMERATE PASS");
    end else begin
      $display("FRAMERATE FAIL");
    end
  endtask

  // Main sequence
  initial begin
    bit ok;
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("restart_hclk=%d", restart_hclk));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("progress=%d", progress_cycles));
    void'($value$plusargs("motion=%d", motion));
    void'($value$plusargs("budget=%d", budget_cycles));
    $timeformat(-9, 1, " ns", 0);
    if (frames < 1 || frames >= MAX_FRAMES || restart_hclk < 40) begin
      $display("frames must lie from 1 to %0d and restart_hclk be at least 40", MAX_FRAMES - 1);
      $finish;
    end
    $display("T %0d R %0d, %0d frames, read latency %0d, software restart %0d hclk cycles, %0d write beats a frame",
             tiles, rows, frames, latency, restart_hclk, frame_write_beats());
    if (motion != 0) begin
      $display("previous vectors spread over the search range");
    end else begin
      $display("previous vectors all zero (still scene)");
    end
    power_on();

    // Program the fixed settings and the first frame
    ahb_write(GEOMETRY, {7'h0, 9'(rows), 10'h0, 6'(tiles)});
    ahb_write(STRIDE, 32'd15360);
    ahb_write(INT_ENABLE, 32'h3);
    program_frame(0);
    start_frame(0);

    // Run each frame and start the next one a restart time after its irq
    for (int f = 0; f < frames; f++) begin
      realtime serve_time;
      wait_irq(f, ok);
      if (!ok) begin
        break;
      end
      done_cycle[f] = cycle;
      serve_time = $realtime;
      frame_running = 0;
      serve_interrupt(f);
      check_frame(f);
      if ($realtime > serve_time + real'(restart_hclk - 2) * HCLK_PERIOD_NS) begin
        report_error("interrupt service took longer than the restart time");
      end
      while ($realtime < serve_time + real'(restart_hclk - 2) * HCLK_PERIOD_NS - 0.01) begin
        @(posedge ahb_hclk);
      end
      start_frame(f + 1);
    end

    // See the closing start taken
    if (ok) begin
      logic [31:0] value;
      value = 32'h1;
      for (int i = 0; i < 40 && value[0]; i++) begin
        ahb_read(STATUS, value);
      end
      if (value[1:0] != 2'b10) begin
        report_error($sformatf("STATUS 0x%0h after the closing START", value));
      end
      report();
    end
    if (errors == 0 && rate_met) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, frame rate %s", errors, rate_met ? "met" : "missed");
    end
    $finish;
  end

endmodule
