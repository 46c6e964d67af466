// AXI4 memory model

`timescale 1ns/1ps

module hdr_top_tb_axi_memory #(
  parameter int BEATS = 65536
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,

  output logic [2:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [2:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,

  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [2:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int MAX_FRAMES = 32;
  localparam int MAX_REPORTS = 8;
  localparam longint WINDOW_BYTES = longint'(BEATS) * 64;

  // Beat kinds of the region map
  localparam byte KIND_NONE = 0;
  localparam byte KIND_INPUT = 1;
  localparam byte KIND_FRAME = 2;
  localparam byte KIND_VECTORS = 3;

  // Options
  int latency = 100;
  int backpressure = 0;
  int write_stall = 0;
  int seed = 1;
  int error_enable = 0;
  int error_read_number = -1;
  int error_write_number = -1;
  int pace_lane = -1;
  int pace_read = 0;
  int vector_latency = -1;

  // Contents
  logic [511:0] mem [BEATS];
  logic [511:0] initial_mem [BEATS];
  logic [511:0] expected [BEATS];
  logic [511:0] expected_probe [BEATS];
  bit           listed [BEATS];
  bit           written [BEATS];
  byte          kind [BEATS];
  logic [17:0]  upper [BEATS];
  logic [17:0]  reported_upper [BEATS];

  // Frames seen, for the region map and for reports
  int           frame_count = 0;
  longint       frame_out_base [MAX_FRAMES];
  longint       frame_vec_base [MAX_FRAMES];
  longint       frame_stride [MAX_FRAMES];
  int           frame_tiles [MAX_FRAMES];
  int           frame_rows [MAX_FRAMES];

  // Queues
  int           read_beat_q [$];
  longint       read_due_q [$];
  bit           read_error_q [$];
  longint       aw_addr_q [$];
  bit           aw_error_q [$];
  logic [511:0] w_data_q [$];
  logic [63:0]  w_strb_q [$];
  longint       b_due_q [$];
  bit           b_error_q [$];

  // Counters
  longint cycle = 0;
  int     errors = 0;
  int     reads = 0;
  int     writes = 0;
  int     write_requests = 0;
  int     error_responses = 0;
  int     outstanding = 0;
  int     cycles_out_of_reset = 0;

  // Random streams, one a channel
  localparam int STREAM_AR = 0;
  localparam int STREAM_R = 1;
  localparam int STREAM_AW = 2;
  localparam int STREAM_W = 3;
  localparam int STREAM_B = 4;
  logic [31:0] random_state [5];

  task automatic report_error(input string message);
    errors++;
    $display("%0t ERROR axi memory: %s", $realtime, message);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_stream(input int stream);
    logic [31:0] value;
    value = 32'(seed) * 32'h9E3779B1 + 32'(stream) * 32'h85EBCA6B + 32'h27D4EB2F;
    if (value == 0) begin
      value = 32'h1;
    end
    return value;
  endfunction

  // Read options
  initial begin
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("wstall=%d", write_stall));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error=%d", error_enable));
    void'($value$plusargs("pace_lane=%d", pace_lane));
    void'($value$plusargs("pace_read=%d", pace_read));
    void'($value$plusargs("vector_latency=%d", vector_latency));
    if (latency < 1) begin
      latency = 1;
    end
    // Answer one early read and one later write with SLVERR, so that a multi-frame case sees them in different frames
    if (error_enable != 0) begin
      error_read_number = 40 + (seed % 50);
      error_write_number = 300 + (seed % 20);
    end
    void'($value$plusargs("error_read=%d", error_read_number));
    void'($value$plusargs("error_write=%d", error_write_number));
    for (int i = 0; i < 5; i++) begin
      random_state[i] = seed_stream(i + 1);
    end
  end

  // Load memory and expected contents
  task automatic load(input string prefix, output bit ok);
    int fd;
    ok = 1;
    foreach (mem[i]) begin
      mem[i] = '0;
      expected[i] = '0;
      expected_probe[i] = '1;
      written[i] = 0;
      kind[i] = KIND_NONE;
      reported_upper[i] = '0;
    end
    fd = $fopen({prefix, ".mem.hex"}, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s.mem.hex", prefix));
      ok = 0;
      return;
    end
    $fclose(fd);
    fd = $fopen({prefix, ".exp.hex"}, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open %s.exp.hex", prefix));
      ok = 0;
      return;
    end
    $fclose(fd);
    $readmemh({prefix, ".mem.hex"}, mem);
    $readmemh({prefix, ".exp.hex"}, expected);
    $readmemh({prefix, ".exp.hex"}, expected_probe);

    // A listed beat loads the same value over zeros and over ones
    foreach (mem[i]) begin
      initial_mem[i] = mem[i];
      listed[i] = (expected[i] == expected_probe[i]);
    end
  endtask

  // Region map of one frame. The store repeats every WINDOW_BYTES over the 40-bit address space,
  // so each beat of a region also records address bits 39:22, which every access must match.
  function automatic int window_beat(input longint address);
    return int'((address % WINDOW_BYTES) >> 6);
  endfunction

  function automatic logic [17:0] window_upper(input longint address);
    return 18'(address / WINDOW_BYTES);
  endfunction

  function automatic void mark(input longint address, input byte beat_kind);
    if (address >= 0 && address < (longint'(1) << 40)) begin
      kind[window_beat(address)] = beat_kind;
      upper[window_beat(address)] = window_upper(address);
      reported_upper[window_beat(address)] = window_upper(address);
    end
  endfunction

  // Check the upper address bits of an access against the region map
  function automatic bit upper_matches(input longint address);
    return upper[window_beat(address)] == window_upper(address);
  endfunction

  task automatic set_frame(
    input longint raw_base,
    input longint ref_base,
    input longint out_base,
    input longint vec_in_base,
    input longint vec_out_base,
    input longint stride,
    input int     tiles,
    input int     rows,
    input bit     first_frame
  );
    int width_beats;
    int vector_beats;
    width_beats = tiles * 4;
    vector_beats = (tiles + 7) / 8;
    pace_frame(raw_base, vec_in_base, stride, tiles, rows, first_frame);
    foreach (kind[i]) begin
      kind[i] = KIND_NONE;
      upper[i] = '0;
    end

    // Mark inputs
    for (int y = 0; y < rows * 16; y++) begin
      for (int b = 0; b < width_beats; b++) begin
        mark(raw_base + y * stride + b * 64, KIND_INPUT);
        mark(ref_base + y * stride + b * 64, KIND_INPUT);
      end
    end
    if (!first_frame) begin
      for (int b = 0; b < rows * 4 * 8; b++) begin
        mark(vec_in_base + b * 64, KIND_INPUT);
      end
    end

    // Mark outputs
    for (int y = 0; y < rows * 16; y++) begin
      for (int b = 0; b < width_beats; b++) begin
        mark(out_base + y * stride + b * 64, KIND_FRAME);
      end
    end
    for (int lane_row = 0; lane_row < rows * 4; lane_row++) begin
      for (int b = 0; b < vector_beats; b++) begin
        mark(vec_out_base + lane_row * 512 + b * 64, KIND_VECTORS);
      end
    end

    // Record for reports
    if (frame_count < MAX_FRAMES) begin
      frame_out_base[frame_count] = out_base;
      frame_vec_base[frame_count] = vec_out_base;
      frame_stride[frame_count] = stride;
      frame_tiles[frame_count] = tiles;
      frame_rows[frame_count] = rows;
      frame_count++;
    end
  endtask

  // Place of an address in the frames, for reports
  function automatic string describe(input longint address);
    for (int f = frame_count - 1; f >= 0; f--) begin
      longint offset;
      longint width_bytes;
      offset = address - frame_out_base[f];
      width_bytes = longint'(frame_tiles[f]) * 256;
      if (offset >= 0 && offset < frame_stride[f] * frame_rows[f] * 16 && offset % frame_stride[f] < width_bytes) begin
        longint row;
        longint column;
        row = offset / frame_stride[f];
        column = (offset % frame_stride[f]) / 2;
        return $sformatf("frame %0d output row %0d column %0d (lane %0d, tile %0d,%0d)", f + 1, row, column,
                         column / (frame_tiles[f] * 32), (column % (frame_tiles[f] * 32)) / 32, row / 16);
      end
      offset = address - frame_vec_base[f];
      if (offset >= 0 && offset < longint'(frame_rows[f]) * 2048) begin
        return $sformatf("frame %0d vectors tile row %0d lane %0d tiles from %0d", f + 1, offset / 2048,
                         (offset % 2048) / 512, (offset % 512) / 8);
      end
    end
    return "outside every output region";
  endfunction

  // Report one beat that differs
  task automatic report_beat(input string what, input int beat, input logic [511:0] got, input logic [511:0] want);
    for (int word = 0; word < 4; word++) begin
      if (got[128 * word +: 128] != want[128 * word +: 128]) begin
        longint address;
        address = longint'(reported_upper[beat]) * WINDOW_BYTES + longint'(beat) * 64 + word * 16;
        $display("  %s at 0x%06h, %s: got %032h expected %032h", what, address, describe(address),
                 got[128 * word +: 128], want[128 * word +: 128]);
        break;
      end
    end
  endtask

  // Compare the whole window with the expected contents
  task automatic compare(output int mismatches);
    mismatches = 0;
    foreach (mem[i]) begin
      logic [511:0] want;
      want = listed[i] ? expected[i] : initial_mem[i];
      if (mem[i] != want) begin
        if (mismatches < MAX_REPORTS) begin
          report_beat("mismatch", i, mem[i], want);
        end
        mismatches++;
      end
    end
  endtask

  // Compare the beats written since the last clear
  task automatic compare_written(output int mismatches, output int count);
    mismatches = 0;
    count = 0;
    foreach (mem[i]) begin
      if (written[i]) begin
        count++;
        if (mem[i] != expected[i] || !listed[i]) begin
          if (mismatches < MAX_REPORTS) begin
            report_beat("written beat differs", i, mem[i], expected[i]);
          end
          mismatches++;
        end
      end
    end
  endtask

  function automatic void clear_written();
    foreach (written[i]) begin
      written[i] = 0;
    end
  endfunction

  // Check a read request
  task automatic check_read(input longint address);
    if (arid != 0 || arlen != 0 || arsize != 6 || arburst != 1 || arlock != 0 || arcache != 4'b0011
        || arprot != 0) begin
      report_error($sformatf("AR fields id %0d len %0d size %0d burst %0d lock %0d cache %0d prot %0d", arid, arlen,
                             arsize, arburst, arlock, arcache, arprot));
    end
    if (address[5:0] != 0) begin
      report_error($sformatf("AR address 0x%0h not 64-byte aligned", address));
    end
    if ((address & 4095) + (longint'(arlen) + 1) * (longint'(1) << arsize) > 4096) begin
      report_error($sformatf("AR burst at 0x%0h crosses 4 KB", address));
    end
    if (kind[window_beat(address)] != KIND_INPUT || !upper_matches(address)) begin
      report_error($sformatf("AR address 0x%0h outside the input regions (%s)", address, describe(address)));
    end
  endtask

  // Check a write request and its data, then write
  task automatic apply_write(input longint address, input logic [511:0] data, input logic [63:0] strobes);
    int beat;
    if (address[5:0] != 0) begin
      report_error($sformatf("write to 0x%0h unaligned", address));
      return;
    end
    beat = window_beat(address);
    if (!upper_matches(address)) begin
      report_error($sformatf("write to 0x%0h outside the output regions (%s)", address, describe(address)));
      return;
    end
    if (kind[beat] == KIND_FRAME) begin
      if (strobes != '1) begin
        report_error($sformatf("frame write at 0x%0h with strobes %016h", address, strobes));
      end
    end else if (kind[beat] == KIND_VECTORS) begin
      int tiles;
      int first_tile;
      tiles = frame_tiles[frame_count - 1];
      first_tile = int'(((address - frame_vec_base[frame_count - 1]) % 512) / 8);
      for (int t = 0; t < 8; t++) begin
        logic [7:0] want;
        want = (first_tile + t < tiles) ? 8'hff : 8'h00;
        if (strobes[8 * t +: 8] != want) begin
          report_error($sformatf("vector write at 0x%0h tile %0d strobes %02h, expected %02h", address,
                                 first_tile + t, strobes[8 * t +: 8], want));
        end
      end
    end else begin
      report_error($sformatf("write to 0x%0h outside the output regions", address));
    end
    for (int i = 0; i < 64; i++) begin
      if (strobes[i]) begin
        mem[beat][8 * i +: 8] = data[8 * i +: 8];
      end
    end
    written[beat] = 1;
    note_progress(address);
  endtask

  function automatic bit stall(input int stream);
    bit random_stall;
    random_state[stream] = xorshift(random_state[stream]);
    random_stall = (random_state[stream] % 100) < 32'(backpressure);
    if (stream == STREAM_R && pace_hold()) begin
      return 1;
    end
    return random_stall;
  endfunction

  // Refuse W for write_stall cycles out of every 4 x write_stall, long enough for a lane's result queue to fill
  function automatic bit write_window();
    return write_stall > 0 && (cycle % longint'(4 * write_stall)) < longint'(write_stall);
  endfunction

  // With W stalls, raise wready only for a W beat already seen, and hold the beat of a tile's last row for half of
  // write_stall. The tile's vector record then reaches the write-back while the port is busy, and the lane's next
  // tile moves on while the vector beat waits.
  int last_row_hold = 0;
  bit last_row_seen = 0;
  bit w_hold = 0;

  function automatic bit last_tile_row(input longint address);
    longint offset;
    longint stride;
    int f;
    f = frame_count - 1;
    if (f < 0) begin
      return 0;
    end
    stride = frame_stride[f];
    offset = address - frame_out_base[f];
    if (offset < 0 || offset >= stride * frame_rows[f] * 16 || offset % stride >= longint'(frame_tiles[f]) * 256) begin
      return 0;
    end
    return (offset / stride) % 16 == 15;
  endfunction

  function automatic bit hold_w();
    if (write_stall == 0) begin
      return 0;
    end
    if (!wvalid || wready || cycles_out_of_reset <= 1) begin
      last_row_seen = 0;
      last_row_hold = 0;
      return 1;
    end
    if (!last_row_seen) begin
      last_row_seen = 1;
      if (last_tile_row(aw_addr_q.size() > 0 ? aw_addr_q[0] : longint'(awaddr))) begin
        last_row_hold = write_stall / 2;
      end
    end
    if (last_row_hold > 0) begin
      last_row_hold--;
      return 1;
    end
    return 0;
  endfunction

  // Lane pacing and vector latency. A beat's lane and kind follow from its address and the frame's
  // regions only. Every read shares ARID 0, so a held beat also holds the beats behind it and the
  // holds slow the channel for every lane. The fetch then serves the lanes beat by beat, and a lane
  // whose tiles take more beats falls behind (at T = 1, lanes 1 and 2, whose regions the frame edge
  // does not align to a beat).
  longint pace_raw_base = -1;
  longint pace_vec_base = -1;
  longint pace_stride = 1;
  int     pace_tiles = 0;
  int     pace_rows = 0;
  int     pace_head = -1;
  int     pace_left = 0;
  int     vector_seen = 0;
  int     tiles_done [4];
  int     lanes_apart [4][4];

  function automatic void pace_frame(input longint raw_base, input longint vec_in_base, input longint stride,
                                     input int tiles, input int rows, input bit first_frame);
    pace_raw_base = raw_base;
    pace_vec_base = first_frame ? -1 : vec_in_base;
    pace_stride = stride;
    pace_tiles = tiles;
    pace_rows = rows;
    foreach (tiles_done[i]) begin
      tiles_done[i] = 0;
    end
  endfunction

  function automatic longint beat_address(input int beat);
    return longint'(upper[beat]) * WINDOW_BYTES + longint'(beat) * 64;
  endfunction

  // Lane of a raw-row read, -1 for any other read
  function automatic int raw_lane(input longint address);
    longint offset;
    offset = address - pace_raw_base;
    if (pace_tiles == 0 || offset < 0 || offset >= pace_stride * pace_rows * 16
        || offset % pace_stride >= longint'(pace_tiles) * 256) begin
      return -1;
    end
    return int'((offset % pace_stride) / 64) / pace_tiles;
  endfunction

  function automatic bit is_vector(input longint address);
    return pace_vec_base >= 0 && address >= pace_vec_base && address < pace_vec_base + longint'(pace_rows) * 2048;
  endfunction

  // Hold R for pace_read cycles in front of each raw-row beat of the paced lane
  function automatic bit pace_hold();
    int beat;
    if (pace_lane < 0 || pace_read == 0 || read_beat_q.size() == 0) begin
      return 0;
    end
    if (reads - read_beat_q.size() != pace_head) begin
      pace_head = reads - read_beat_q.size();
      beat = read_beat_q[0];
      pace_left = raw_lane(beat_address(beat)) == pace_lane ? pace_read : 0;
    end
    if (pace_left > 0) begin
      pace_left--;
      return 1;
    end
    return 0;
  endfunction

  // Answer vector reads vector_latency cycles after they are taken, still in order behind earlier
  // reads. The due cycle is changed between clock edges, after the channel process has queued the read.
  always @(negedge clk) begin
    if (vector_latency >= 0) begin
      while (vector_seen < reads) begin
        int position;
        position = read_beat_q.size() - (reads - vector_seen);
        if (position >= 0 && is_vector(beat_address(read_beat_q[position]))) begin
          read_due_q[position] = read_due_q[position] - longint'(latency) + longint'(vector_latency);
        end
        vector_seen++;
      end
    end
  end

  // Count finished tiles by their last row, and report how far the lanes drift apart
  function automatic void note_progress(input longint address);
    longint offset;
    int     f;
    int     lane;
    f = frame_count - 1;
    if (pace_lane < 0 || f < 0) begin
      return;
    end
    offset = address - frame_out_base[f];
    if (offset < 0 || offset >= frame_stride[f] * frame_rows[f] * 16
        || offset % frame_stride[f] >= longint'(frame_tiles[f]) * 256 || (offset / frame_stride[f]) % 16 != 15) begin
      return;
    end
    lane = int'((offset % frame_stride[f]) / 64) / frame_tiles[f];
    tiles_done[lane]++;
    for (int other = 0; other < 4; other++) begin
      if (other != lane && tiles_done[lane] - tiles_done[other] > lanes_apart[other][lane]) begin
        lanes_apart[other][lane] = tiles_done[lane] - tiles_done[other];
        $display("%0t axi memory: frame %0d, lane %0d is %0d tile%s behind lane %0d", $realtime, f + 1, other,
                 lanes_apart[other][lane], lanes_apart[other][lane] == 1 ? "" : "s", lane);
      end
    end
  endfunction

  // With W stalls, also hold every B response for 4 x write_stall cycles out of every 32 x write_stall, long enough
  // for more than 32 writes to wait for their responses
  always @(posedge clk) begin
    if (rst_n && write_stall > 0 && cycle % longint'(32 * write_stall) < longint'(4 * write_stall)) begin
      longint window_end;
      window_end = cycle - cycle % longint'(32 * write_stall) + longint'(4 * write_stall);
      foreach (b_due_q[i]) begin
        if (b_due_q[i] < window_end) begin
          b_due_q[i] = window_end;
        end
      end
    end
  end

  // Channels
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // Drop every transfer and offer every ready, so that a leak in the gating completes a handshake
      read_beat_q.delete();
      read_due_q.delete();
      read_error_q.delete();
      aw_addr_q.delete();
      aw_error_q.delete();
      w_data_q.delete();
      w_strb_q.delete();
      b_due_q.delete();
      b_error_q.delete();
      arready <= 1'b1;
      awready <= 1'b1;
      wready <= 1'b1;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      outstanding = 0;
      cycles_out_of_reset = 0;
    end else begin
      cycles_out_of_reset++;
      if (cycles_out_of_reset > 8 && !bready) begin
        report_error("bready low out of reset");
      end

      // Take a read
      if (arvalid && arready) begin
        check_read(longint'(araddr));
        read_beat_q.push_back(int'(araddr[21:6]));
        read_due_q.push_back(cycle + longint'(latency));
        read_error_q.push_back(reads == error_read_number);
        reads++;
      end

      // Return reads in order
      if (rvalid && rready) begin
        if (rresp != 0) begin
          error_responses++;
        end
      end
      if (!rvalid || rready) begin
        if (read_due_q.size() > 0 && read_due_q[0] <= cycle + 1 && !stall(STREAM_R)) begin
          int beat;
          bit error;
          beat = read_beat_q.pop_front();
          void'(read_due_q.pop_front());
          error = read_error_q.pop_front();
          rvalid <= 1'b1;
          rdata <= mem[beat];
          rresp <= error ? 2'b10 : 2'b00;
          rlast <= 1'b1;
          rid <= '0;
        end else begin
          rvalid <= 1'b0;
          rdata <= {16{32'hdeadbeef}};
          rresp <= 2'b11;
          rlast <= 1'b0;
        end
      end

      // Take write requests and data
      if (awvalid && awready) begin
        if (awid != 0 || awlen != 0 || awsize != 6 || awburst != 1 || awlock != 0 || awcache != 4'b0011
            || awprot != 0) begin
          report_error($sformatf("AW fields id %0d len %0d size %0d burst %0d lock %0d cache %0d prot %0d", awid, awlen,
                                 awsize, awburst, awlock, awcache, awprot));
        end
        if ((longint'(awaddr) & 4095) + (longint'(awlen) + 1) * (longint'(1) << awsize) > 4096) begin
          report_error($sformatf("AW burst at 0x%0h crosses 4 KB", awaddr));
        end
        aw_addr_q.push_back(longint'(awaddr));
        aw_error_q.push_back(write_requests == error_write_number);
        write_requests++;
      end
      if (wvalid && wready) begin
        if (!wlast) begin
          report_error("W beat without WLAST");
        end
        w_data_q.push_back(wdata);
        w_strb_q.push_back(wstrb);
      end
      while (aw_addr_q.size() > 0 && w_data_q.size() > 0) begin
        apply_write(aw_addr_q.pop_front(), w_data_q.pop_front(), w_strb_q.pop_front());
        b_due_q.push_back(cycle + 2);
        b_error_q.push_back(aw_error_q.pop_front());
        writes++;
      end

      // Answer writes in order
      if (bvalid && bready) begin
        if (bresp != 0) begin
          error_responses++;
        end
      end
      if (!bvalid || bready) begin
        if (b_due_q.size() > 0 && b_due_q[0] <= cycle + 1 && !stall(STREAM_B)) begin
          void'(b_due_q.pop_front());
          bvalid <= 1'b1;
          bresp <= b_error_q.pop_front() ? 2'b10 : 2'b00;
          bid <= '0;
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'b11;
        end
      end

      // Draw the readies
      w_hold = hold_w();
      arready <= !stall(STREAM_AR);
      awready <= !stall(STREAM_AW);
      wready <= !stall(STREAM_W) && !write_window() && !w_hold;

      outstanding = read_beat_q.size() + aw_addr_q.size() + w_data_q.size() + b_due_q.size();
    end
  end

  // Starting values
  initial begin
    arready = 1'b1;
    awready = 1'b1;
    wready = 1'b1;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    rid = '0;
    bvalid = 1'b0;
    bresp = 2'b00;
    bid = '0;
  end

  // Handshake rules
  logic [63:0]  ar_payload;
  logic [63:0]  aw_payload;
  logic [576:0] w_payload;

  assign ar_payload = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot};
  assign aw_payload = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot};
  assign w_payload = {wdata, wstrb, wlast};

  ar_stable : assert property (@(posedge clk) disable iff (!rst_n)
                               (arvalid && !arready) |=> (arvalid && $stable(ar_payload)))
    else report_error($sformatf("AR to 0x%0h dropped or changed while waiting", $past(araddr)));

  aw_stable : assert property (@(posedge clk) disable iff (!rst_n)
                               (awvalid && !awready) |=> (awvalid && $stable(aw_payload)))
    else report_error($sformatf("AW to 0x%0h dropped or changed while waiting", $past(awaddr)));

  w_stable : assert property (@(posedge clk) disable iff (!rst_n)
                              (wvalid && !wready) |=> (wvalid && $stable(w_payload)))
    else report_error("W dropped or changed while waiting");

  reset_quiet : assert property (@(posedge clk) !rst_n |-> !(arvalid || awvalid || wvalid || rready || bready))
    else report_error("AXI handshake signal high while rst_n is low");

  // Port check
  // Every transfer at the port is held to the frame that the bench started, from the ports and this
  // memory alone, so that the check holds on a netlist too.
  localparam int PORT_TRACKER_DEPTH = 128;
  localparam int PORT_CHOICES = 16;
  localparam int PORT_REPORTS = 3;
  localparam int PART_PAIRING = 0;
  localparam int PART_VECTOR = 1;
  localparam int PART_TILE = 2;
  localparam int PART_WRITE = 3;
  localparam int PART_SPACING = 4;
  localparam int PORT_PARTS = 5;

  typedef struct packed {
    int     number;
    longint raw_base;
    longint ref_base;
    longint vec_base;
    longint out_base;
    longint vec_out_base;
    longint stride;
    int     tiles;
    int     rows;
    bit     first;
  } port_frame_t;

  port_frame_t  port_armed_q [$];
  port_frame_t  port_frame;
  bit           port_active = 0;
  int           port_responses = 0;
  int           port_tile_reads = 0;
  int           port_vector_reads = 0;
  int           port_spaced_reads = 0;
  int           port_vector_next [4];
  int           port_violations [PORT_PARTS] = '{0, 0, 0, 0, 0};
  bit           port_written [longint];
  logic [127:0] port_choice_q [$];
  logic [127:0] port_next_q [$];
  logic [2:0]   port_ar_id_q [$];
  longint       port_ar_address_q [$];
  longint       port_aw_q [$];
  logic [511:0] port_w_data_q [$];
  logic [63:0]  port_w_strobe_q [$];

  // Cycle at which the request on AR arrived, and whether AR was idle in the cycle before
  longint       port_cycle = 0;
  longint       port_ar_arrival = 0;
  bit           port_ar_after_idle = 0;
  bit           port_ar_was_valid = 0;
  bit           port_ar_was_taken = 0;

  // Last tile read of each lane that arrived at an idle AR, with its useful words
  bit           port_spaced [4] = '{0, 0, 0, 0};
  longint       port_spaced_arrival [4];
  longint       port_spaced_address [4];
  int           port_spaced_words [4];

  // Frames as the bench starts them
  function automatic void port_arm(input int number, input longint raw_base, input longint ref_base,
                                   input longint vec_base, input longint out_base, input longint vec_out_base,
                                   input longint stride, input int tiles, input int rows, input bit first);
    port_frame_t frame;
    frame.number = number;
    frame.raw_base = raw_base;
    frame.ref_base = ref_base;
    frame.vec_base = vec_base;
    frame.out_base = out_base;
    frame.vec_out_base = vec_out_base;
    frame.stride = stride;
    frame.tiles = tiles;
    frame.rows = rows;
    frame.first = first;
    port_armed_q.push_back(frame);
  endfunction

  function automatic void port_abandon(input int number);
    for (int i = port_armed_q.size() - 1; i >= 0; i--) begin
      if (port_armed_q[i].number == number) begin
        port_armed_q.delete(i);
      end
    end
    if (port_active && port_frame.number == number) begin
      port_active = 0;
    end
  endfunction

  function automatic string port_name();
    if (!port_active) begin
      return "no frame";
    end
    if (port_frame.number < 0) begin
      return $sformatf("start at T %0d R %0d", port_frame.tiles, port_frame.rows);
    end
    return $sformatf("frame %0d", port_frame.number + 1);
  endfunction

  // Report the first violations of each part in a frame and count the rest
  function automatic void port_violation(input int part, input string message);
    if (port_violations[part] < PORT_REPORTS) begin
      errors++;
      $display("%0t ERROR port check: %s: %s", $realtime, port_name(), message);
    end
    port_violations[part]++;
  endfunction

  function automatic string port_part_name(input int part);
    case (part)
      PART_PAIRING: return "pairing";
      PART_VECTOR: return "vector read";
      PART_TILE: return "tile read";
      PART_WRITE: return "write";
      default: return "spacing";
    endcase
  endfunction

  function automatic int port_clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Raw row 0, the first beat of region row 0, the beats of a region row of a lane's tile and the
  // region's first word in its first beat
  function automatic void port_tile(input int lane, input int tile, output longint raw_row,
                                    output longint region_row, output int beats, output int first_word);
    int     tx;
    int     ty;
    int     tile_x;
    int     tile_y;
    int     px;
    int     py;
    int     ox;
    int     oy;
    longint address;
    tx = tile % port_frame.tiles;
    ty = tile / port_frame.tiles;
    tile_x = (lane * port_frame.tiles + tx) * 32;
    tile_y = ty * 16;
    px = 0;
    py = 0;

    // Predict from block 0 of the same tile in the previous frame
    if (!port_frame.first) begin
      logic [15:0] entry;
      int          offset;
      offset = ((ty * 4 + lane) * 64 + tx) * 8;
      address = port_frame.vec_base + longint'(offset);
      entry = mem[window_beat(address)][8 * int'(address % 64) +: 16];
      px = port_clamp(((int'($signed(entry[7:0])) + 4) >>> 3) * 8, -8, 16);
      py = port_clamp(int'($signed(entry[15:8])) & ~1, -6, 8);
    end
    ox = port_clamp(tile_x - 16 + px, 0, port_frame.tiles * 128 - 64);
    oy = port_clamp(tile_y - 8 + py, 0, port_frame.rows * 16 - 32);
    raw_row = port_frame.raw_base + longint'(tile_y) * port_frame.stride + 2 * tile_x;
    address = port_frame.ref_base + longint'(oy) * port_frame.stride + 2 * ox;
    region_row = address - address % 64;
    beats = (address % 64 == 0) ? 2 : 3;
    first_word = int'((address % 64) / 16);
  endfunction

  // Row and beat of a step in the fill order, where a beat equal to the region beats is the raw row
  function automatic void port_step(input int step, input int beats, output int row, output int beat);
    if (step < 16 * (beats + 1)) begin
      row = step / (beats + 1);
      beat = step % (beats + 1);
    end else begin
      row = 16 + (step - 16 * (beats + 1)) / beats;
      beat = (step - 16 * (beats + 1)) % beats;
    end
  endfunction

  // Read of a lane's tile at one step, and the steps of the tile
  function automatic longint port_tile_read(input int lane, input int tile, input int step, output int steps);
    longint raw_row;
    longint region_row;
    int     beats;
    int     first_word;
    int     row;
    int     beat;
    port_tile(lane, tile, raw_row, region_row, beats, first_word);
    steps = 32 * beats + 16;
    port_step(step, beats, row, beat);
    if (beat == beats) begin
      return raw_row + longint'(row) * port_frame.stride;
    end
    return region_row + longint'(row) * port_frame.stride + longint'(64 * beat);
  endfunction

  function automatic string port_tile_what(input int lane, input int tile, input int step);
    longint raw_row;
    longint region_row;
    int     beats;
    int     first_word;
    int     row;
    int     beat;
    string  what;
    port_tile(lane, tile, raw_row, region_row, beats, first_word);
    port_step(step, beats, row, beat);
    what = $sformatf("tile %0d,%0d", tile % port_frame.tiles, tile / port_frame.tiles);
    if (beat == beats) begin
      return $sformatf("%s raw row %0d", what, row);
    end
    return $sformatf("%s region row %0d beat %0d", what, row, beat);
  endfunction

  // Useful words of a lane's tile read at one step, with the descriptor counted in the tile's first beat
  function automatic int port_tile_words(input int lane, input int tile, input int step);
    longint raw_row;
    longint region_row;
    int     beats;
    int     first_word;
    int     row;
    int     beat;
    int     words;
    port_tile(lane, tile, raw_row, region_row, beats, first_word);
    port_step(step, beats, row, beat);
    words = 4;
    if (beat < beats && beats == 3) begin
      words = beat == 0 ? 4 - first_word : (beat == 2 ? first_word : 4);
    end
    return step == 0 ? words + 1 : words;
  endfunction

  // A choice holds each lane's place in its reads, the tile times 128 plus the step in the tile
  function automatic int port_place(input logic [127:0] choice, input int lane);
    return int'(choice[32 * lane +: 32]);
  endfunction

  function automatic bit port_lane_done(input logic [127:0] choice, input int lane);
    return port_place(choice, lane) >= port_frame.tiles * port_frame.rows * 128;
  endfunction

  function automatic longint port_lane_next(input logic [127:0] choice, input int lane);
    int steps;
    return port_tile_read(lane, port_place(choice, lane) / 128, port_place(choice, lane) % 128, steps);
  endfunction

  function automatic string port_lane_what(input logic [127:0] choice, input int lane);
    return $sformatf("0x%0h (lane %0d %s)", port_lane_next(choice, lane), lane,
                     port_tile_what(lane, port_place(choice, lane) / 128, port_place(choice, lane) % 128));
  endfunction

  function automatic logic [127:0] port_advance(input logic [127:0] choice, input int lane);
    int     place;
    int     steps;
    longint address;
    place = port_place(choice, lane);
    address = port_tile_read(lane, place / 128, place % 128, steps);
    place = (place % 128 + 1 == steps) ? (place / 128 + 1) * 128 : place + 1;
    choice[32 * lane +: 32] = 32'(place);
    return choice;
  endfunction

  function automatic void port_keep(input logic [127:0] choice);
    foreach (port_next_q[i]) begin
      if (port_next_q[i] == choice) begin
        return;
      end
    end
    if (port_next_q.size() < PORT_CHOICES) begin
      port_next_q.push_back(choice);
    end
  endfunction

  function automatic string port_next_reads(input logic [127:0] choice);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      text = {text, lane == 0 ? "" : ", "};
      if (port_lane_done(choice, lane)) begin
        text = {text, $sformatf("lane %0d done", lane)};
      end else begin
        text = {text, port_lane_what(choice, lane)};
      end
    end
    return text;
  endfunction

  // Lane, lane-row and beat of a vector read
  function automatic bit port_vector_beat(input longint address, output int lane, output int row, output int beat);
    longint offset;
    offset = address - port_frame.vec_base;
    lane = 0;
    row = 0;
    beat = 0;
    if (port_frame.first || offset < 0 || offset >= longint'(port_frame.rows) * 2048 || offset % 64 != 0) begin
      return 0;
    end
    lane = int'((offset / 512) % 4);
    row = int'(offset / 2048);
    beat = int'((offset % 512) / 64);
    return 1;
  endfunction

  function automatic int port_vector_beats();
    return (port_frame.tiles + 7) / 8;
  endfunction

  function automatic string port_vector_name(input int lane, input int index);
    int beats;
    int offset;
    beats = port_vector_beats();
    offset = (((index / beats) * 4 + lane) * 8 + index % beats) * 64;
    return $sformatf("0x%0h (lane %0d lane-row %0d beat %0d)", port_frame.vec_base + longint'(offset), lane,
                     index / beats, index % beats);
  endfunction

  function automatic string port_vector_due();
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (!port_frame.first && port_vector_next[lane] < port_frame.rows * port_vector_beats()) begin
        text = {text, text == "" ? "" : ", ", port_vector_name(lane, port_vector_next[lane])};
      end
    end
    return text == "" ? "none, every lane-row read" : text;
  endfunction

  // Start a frame at its first read
  function automatic void port_start();
    port_frame = port_armed_q.pop_front();
    port_active = 1;
    port_responses = 0;
    port_tile_reads = 0;
    port_vector_reads = 0;
    port_spaced_reads = 0;
    port_written.delete();
    port_choice_q.delete();
    port_choice_q.push_back('0);
    for (int i = 0; i < 4; i++) begin
      port_vector_next[i] = 0;
      port_spaced[i] = 0;
    end
    for (int part = 0; part < PORT_PARTS; part++) begin
      port_violations[part] = 0;
    end
  endfunction

  // Hold a lane's tile read to the spacing after the lane's last read that found AR idle. That read
  // waited behind no other read, so the lane's next read may arrive no sooner than its useful words
  // plus one cycle after it.
  function automatic void port_space(input int lane, input int words, input longint address);
    longint apart;
    apart = port_ar_arrival - port_spaced_arrival[lane];
    port_spaced_reads += port_spaced[lane] ? 1 : 0;
    if (port_spaced[lane] && apart <= longint'(port_spaced_words[lane])) begin
      port_violation(PART_SPACING,
                     $sformatf("read at 0x%0h of lane %0d arrived %0d cycles after the lane's read at 0x%0h, which found AR idle with %0d useful words; expected %0d or more",
                               address, lane, apart, port_spaced_address[lane], port_spaced_words[lane],
                               port_spaced_words[lane] + 1));
    end
    if (port_ar_after_idle) begin
      port_spaced[lane] = 1;
      port_spaced_arrival[lane] = port_ar_arrival;
      port_spaced_address[lane] = address;
      port_spaced_words[lane] = words;
    end
  endfunction

  // Check a read request
  function automatic void port_read(input longint address);
    int           lane;
    int           row;
    int           beat;
    int           index;
    bit           vector;
    int           read_lane;
    int           read_words;
    bit           read_shared;
    if (!port_active) begin
      if (port_armed_q.size() == 0) begin
        port_violation(PART_TILE, $sformatf("read at 0x%0h with no frame started", address));
        return;
      end
      port_start();
    end
    if (port_choice_q.size() == 0 && !port_vector_beat(address, lane, row, beat)) begin
      return;
    end
    vector = port_vector_beat(address, lane, row, beat);
    index = row * port_vector_beats() + beat;
    if (vector && beat < port_vector_beats() && index == port_vector_next[lane]) begin
      port_vector_next[lane]++;
      port_vector_reads++;
      return;
    end

    // Region rows of neighbouring tiles share beats, so a read can be the next read of more than one
    // lane. Each lane that it fits is kept as a choice until later reads rule it out.
    port_next_q.delete();
    read_lane = -1;
    read_words = 4;
    read_shared = 0;
    foreach (port_choice_q[i]) begin
      for (int k = 0; k < 4; k++) begin
        if (!port_lane_done(port_choice_q[i], k) && port_lane_next(port_choice_q[i], k) == address) begin
          int place;
          int words;
          port_keep(port_advance(port_choice_q[i], k));

          // Note the lane and the fewest useful words that the choices give the read
          place = port_place(port_choice_q[i], k);
          words = port_tile_words(k, place / 128, place % 128);
          read_shared = read_shared || (read_lane >= 0 && read_lane != k);
          read_words = read_lane < 0 || words < read_words ? words : read_words;
          read_lane = k;
        end
      end
    end
    if (port_next_q.size() > 0) begin
      port_choice_q = port_next_q;
      port_tile_reads++;
      if (!read_shared) begin
        port_space(read_lane, read_words, address);
      end
      return;
    end

    // Vector reads out of order
    if (vector) begin
      if (beat >= port_vector_beats()) begin
        port_violation(PART_VECTOR,
                       $sformatf("vector read at 0x%0h is beat %0d of lane %0d lane-row %0d, which has %0d", address,
                                 beat, lane, row, port_vector_beats()));
      end else if (index < port_vector_next[lane]) begin
        port_violation(PART_VECTOR,
                       $sformatf("vector read at 0x%0h repeats lane %0d lane-row %0d beat %0d; expected %s", address,
                                 lane, row, beat, port_vector_due()));
      end else begin
        port_violation(PART_VECTOR,
                       $sformatf("vector read at 0x%0h is lane %0d lane-row %0d beat %0d; %s never read", address,
                                 lane, row, beat, port_vector_name(lane, port_vector_next[lane])));
        port_vector_next[lane] = index + 1;
      end
      return;
    end

    // A tile or region read that fits no lane. Once a lane's reads go astray, its neighbours' region
    // reads cannot be told from its own, so the rest of the frame's tile reads go unchecked.
    port_violation(PART_TILE, $sformatf("read at 0x%0h is no lane's next read; expected %s", address,
                                        port_next_reads(port_choice_q[0])));
    port_choice_q.delete();
  endfunction

  // Check a write and its W beat against the record at its address
  function automatic void port_write(input longint address, input logic [511:0] data, input logic [63:0] strobes);
    longint       offset;
    int           column;
    int           row;
    int           beat;
    int           index;
    string        what;
    logic [63:0]  want;
    logic [511:0] mask;
    logic [511:0] difference;
    if (!port_active) begin
      port_violation(PART_WRITE, $sformatf("write at 0x%0h with no frame started", address));
      return;
    end
    what = "";
    want = '1;

    // Tile row of a tile, or a vector beat of a lane-row
    offset = address - port_frame.out_base;
    if (offset >= 0 && offset < port_frame.stride * port_frame.rows * 16 && offset % 64 == 0
        && offset % port_frame.stride < longint'(port_frame.tiles) * 256) begin
      column = int'((offset % port_frame.stride) / 64);
      row = int'(offset / port_frame.stride);
      what = $sformatf("lane %0d tile %0d,%0d tile row %0d", column / port_frame.tiles, column % port_frame.tiles,
                       row / 16, row % 16);
    end
    offset = address - port_frame.vec_out_base;
    if (what == "" && offset >= 0 && offset < longint'(port_frame.rows) * 2048 && offset % 64 == 0
        && (offset % 512) / 64 < longint'(port_vector_beats())) begin
      beat = int'((offset % 512) / 64);
      what = $sformatf("vector beat %0d of lane %0d lane-row %0d", beat, (offset / 512) % 4, offset / 2048);
      for (int t = 0; t < 8; t++) begin
        want[8 * t +: 8] = (beat * 8 + t < port_frame.tiles) ? 8'hff : 8'h00;
      end
    end
    if (what == "") begin
      port_violation(PART_WRITE, $sformatf("write at 0x%0h is no record of the frame", address));
      return;
    end
    if (port_written.exists(address)) begin
      port_violation(PART_WRITE, $sformatf("write at 0x%0h (%s) repeats a record", address, what));
    end
    port_written[address] = 1;
    if (strobes != want) begin
      port_violation(PART_WRITE, $sformatf("W beat of the write at 0x%0h (%s) has strobes %016h, the record %016h",
                                           address, what, strobes, want));
      return;
    end

    // Compare with the record's data where the case lists it
    index = window_beat(address);
    for (int i = 0; i < 64; i++) begin
      mask[8 * i +: 8] = {8{strobes[i]}};
    end
    difference = (data ^ expected[index]) & mask;
    if (listed[index] && difference != '0) begin
      for (int word = 0; word < 4; word++) begin
        if (difference[128 * word +: 128] != '0) begin
          port_violation(PART_WRITE,
                         $sformatf("W beat of the write at 0x%0h (%s) is not the record's: word %0d %032h, expected %032h",
                                   address, what, word, data[128 * word +: 128], expected[index][128 * word +: 128]));
          break;
        end
      end
    end
  endfunction

  // Check that the frame read and wrote everything, once its last write is answered
  function automatic void port_finish();
    bit complete;
    complete = 0;
    foreach (port_choice_q[i]) begin
      bit done;
      done = 1;
      for (int lane = 0; lane < 4; lane++) begin
        done = done && port_lane_done(port_choice_q[i], lane);
      end
      complete = complete || done;
    end
    if (!complete && port_choice_q.size() > 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!port_lane_done(port_choice_q[0], lane)) begin
          port_violation(PART_TILE, $sformatf("read at %s never made", port_lane_what(port_choice_q[0], lane)));
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!port_frame.first && port_vector_next[lane] < port_frame.rows * port_vector_beats()) begin
        port_violation(PART_VECTOR, $sformatf("vector read at %s never made",
                                              port_vector_name(lane, port_vector_next[lane])));
      end
    end
    if (port_written.num() != port_responses) begin
      port_violation(PART_WRITE, $sformatf("%0d records written in %0d writes", port_written.num(), port_responses));
    end
    for (int part = 0; part < PORT_PARTS; part++) begin
      if (port_violations[part] > PORT_REPORTS) begin
        $display("%0t port check: %s: %0d more %s violations not shown", $realtime, port_name(),
                 port_violations[part] - PORT_REPORTS, port_part_name(part));
      end
    end
    $display("%0t port check: %s: %0d tile and region reads, %0d vector reads and %0d writes checked, %0d tile reads held to their lane's spacing",
             $realtime, port_name(), port_tile_reads, port_vector_reads, port_written.num(), port_spaced_reads);
    port_active = 0;
  endfunction

  // Follow the handshakes
  always @(posedge clk) begin
    port_cycle++;
    if (!rst_n) begin
      port_ar_id_q.delete();
      port_ar_address_q.delete();
      port_aw_q.delete();
      port_w_data_q.delete();
      port_w_strobe_q.delete();
      port_ar_was_valid = 0;
      port_ar_was_taken = 0;
      port_spaced = '{0, 0, 0, 0};
    end else begin
      // Note when the request on AR arrived
      if (arvalid && (!port_ar_was_valid || port_ar_was_taken)) begin
        port_ar_arrival = port_cycle;
        port_ar_after_idle = !port_ar_was_valid;
      end
      port_ar_was_valid = arvalid;
      port_ar_was_taken = arvalid && arready;

      // Pair each R beat with its read, in order under one ID
      if (rvalid && rready) begin
        if (port_ar_id_q.size() == 0) begin
          port_violation(PART_PAIRING, "R beat with no read outstanding");
        end else begin
          logic [2:0] id;
          longint     address;
          id = port_ar_id_q.pop_front();
          address = port_ar_address_q.pop_front();
          if (rid != id || !rlast) begin
            port_violation(PART_PAIRING, $sformatf("R beat under ID %0d, RLAST %0d, for the read of 0x%0h under ID %0d",
                                                   rid, rlast, address, id));
          end
        end
      end
      if (arvalid && arready) begin
        port_read(longint'(araddr));
        port_ar_id_q.push_back(arid);
        port_ar_address_q.push_back(longint'(araddr));
        if (port_ar_id_q.size() > PORT_TRACKER_DEPTH) begin
          port_violation(PART_PAIRING,
                         $sformatf("%0d reads outstanding at 0x%0h, more than the %0d that the tracker holds",
                                   port_ar_id_q.size(), araddr, PORT_TRACKER_DEPTH));
        end
      end

      // Pair each write with its W beat
      if (awvalid && awready) begin
        port_aw_q.push_back(longint'(awaddr));
      end
      if (wvalid && wready) begin
        port_w_data_q.push_back(wdata);
        port_w_strobe_q.push_back(wstrb);
      end
      while (port_aw_q.size() > 0 && port_w_data_q.size() > 0) begin
        port_write(port_aw_q.pop_front(), port_w_data_q.pop_front(), port_w_strobe_q.pop_front());
      end

      // End the frame at its last response
      if (bvalid && bready && port_active) begin
        port_responses++;
        if (port_responses == 64 * port_frame.tiles * port_frame.rows + 4 * port_frame.rows * port_vector_beats()) begin
          port_finish();
        end
      end
    end
  end

  // A core reset stops the frame and drops a held start
  always @(negedge rst_n) begin
    port_active = 0;
    port_armed_q.delete();
  end

endmodule
