// Lane testbench

`timescale 1ns / 1ps

module hdr_lane_tb;

  localparam int MAX_TILES = 64;
  localparam int IN_WORDS = 321;
  localparam int OUT_WORDS = 65;
  localparam int CRITICAL_WORDS = 192;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACTED = 3;
  localparam int QUIET_CYCLES = 1024;
  localparam int IDLE_AFTER_RESET = 2;
  localparam int HANG_CYCLES = 20000;
  localparam int MAX_CYCLES = 2000000;
  localparam int DRAIN_CYCLES = 64;
  localparam int QUEUE_STALL = 64;
  localparam int MAX_REPORTS = 4;
  localparam int MIN_PIXELS_PER_KCYCLE = 905;
  localparam int GROUP_CYCLES = 8;
  localparam int GROUP_WAITS = 2;
  localparam int SETTING_CYCLES = 8;

  // Run options
  string case_name = "lane_workload";
  real period_ns = 0.909;
  int latency = 100;
  int backpressure = 0;
  int gaps = 0;
  int seed = 1;
  int reset_run = 0;
  int reset_tile = 0;
  int late_tile = -1;
  int late_latency = 1;
  logic is_workload = 1'b0;

  // Case data
  logic [131:0] fill_words [IN_WORDS * MAX_TILES];
  logic [131:0] expected [OUT_WORDS * MAX_TILES];
  logic [31:0] settings [20];
  int tiles = 0;
  int change_tile = 0;

  // Lane ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [1:0] in_kind = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic out_kind;
  logic [15:0] cfg_gain = '0;
  logic [15:0] cfg_sat_level = '0;
  logic [15:0] cfg_noise_floor = '0;
  logic [23:0] cfg_ghost_threshold = '0;
  logic [4:0] cfg_ghost_slope = '0;
  logic [7:0] cfg_recursion_weight = '0;
  logic [7:0] cfg_motion_penalty = '0;
  logic cfg_exposure = 1'b0;
  logic cfg_first_frame = 1'b0;
  logic tile_req;
  logic idle;
  logic [15:0] scan_out;

  hdr_lane dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_kind              (in_kind),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .out_kind             (out_kind),
    .cfg_gain             (cfg_gain),
    .cfg_sat_level        (cfg_sat_level),
    .cfg_noise_floor      (cfg_noise_floor),
    .cfg_ghost_threshold  (cfg_ghost_threshold),
    .cfg_ghost_slope      (cfg_ghost_slope),
    .cfg_recursion_weight (cfg_recursion_weight),
    .cfg_motion_penalty   (cfg_motion_penalty),
    .cfg_exposure         (cfg_exposure),
    .cfg_first_frame      (cfg_first_frame),
    .tile_req             (tile_req),
    .idle                 (idle),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (16'b0),
    .scan_out             (scan_out)
  );

  // Bench state
  int cycle = 0;
  int first_release = 0;
  int reset_count = 0;
  logic powered = 1'b0;
  logic reset_done = 1'b0;
  int grants = 0;
  int grant_cycle [MAX_TILES + 4];
  int send_tile = 0;
  int send_word = 0;
  int tiles_in = 0;
  int out_index = 0;
  int records = 0;
  int record_cycle [MAX_TILES];
  int mismatches = 0;
  int quiet = QUIET_CYCLES;
  int idle_run = 0;
  int stall_left = 0;
  int last_progress = 0;
  int drain = 0;
  int fill_waits = 0;
  int result_waits = 0;
  logic [GROUP_CYCLES-1:0] wait_history = '0;
  int unsigned random_state = 32'h1;
  int settings_frame = 0;
  int settings_cycle = 0;

  task automatic fail(string message);
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
    $finish;
  endtask

  // Drive the settings of frame 0 or 1 of the case
  task automatic apply_settings(int frame);
    int first;
    first = frame == 0 ? 1 : 11;
    cfg_gain <= settings[first][15:0];
    cfg_sat_level <= settings[first + 1][15:0];
    cfg_noise_floor <= settings[first + 2][15:0];
    cfg_ghost_threshold <= settings[first + 3][23:0];
    cfg_ghost_slope <= settings[first + 4][4:0];
    cfg_recursion_weight <= settings[first + 5][7:0];
    cfg_motion_penalty <= settings[first + 6][7:0];
    cfg_exposure <= settings[first + 7][0];
    cfg_first_frame <= settings[first + 8][0];
  endtask

  // Request latency of a tile, shorter from late_tile on where a run asks for it
  function automatic int tile_latency(int tile);
    return (late_tile >= 0 && tile >= late_tile) ? late_latency : latency;
  endfunction

  // Draw a percentage from a xorshift generator
  function automatic int percent_roll();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return int'(x % 100);
  endfunction

  function automatic string describe_word(logic [131:0] word, int position);
    string text;
    if (position == OUT_WORDS - 1) begin
      text = $sformatf("kind %0d block 0 (%0d, %0d) sad %0d, block 1 (%0d, %0d) sad %0d, upper %h",
                       word[131:128],
                       $signed(word[7:0]), $signed(word[15:8]), word[31:16],
                       $signed(word[39:32]), $signed(word[47:40]), word[63:48], word[127:64]);
    end else begin
      text = $sformatf("kind %0d exponent %0d mantissas", word[131:128], word[124:120]);
      for (int i = 0; i < 8; i++) begin
        text = {text, $sformatf(" %0d", word[15 * i +: 15])};
      end
      if (word[127:125] != 3'b0) begin
        text = {text, $sformatf(" top bits %b", word[127:125])};
      end
    end
    return text;
  endfunction

  // Compare one result word with the case
  task automatic check_word(int index, logic kind, logic [127:0] data);
    logic [131:0] want;
    logic [131:0] got;
    int tile;
    int position;
    int block;
    string place;
    string columns;
    want = expected[index];
    got = {3'b0, kind, data};
    tile = index / OUT_WORDS;
    position = index % OUT_WORDS;
    if (got === want) begin
      return;
    end
    mismatches++;
    if (mismatches > MAX_REPORTS) begin
      return;
    end
    if (position == OUT_WORDS - 1) begin
      place = "vector record";
    end else begin
      block = position / 32;
      place = $sformatf("block %0d row %0d group %0d", block, (position % 32) / 2, 2 * block + position % 2);
    end
    $display("MISMATCH tile %0d (tx %0d, ty %0d) word %0d (%s) at cycle %0d", tile,
             fill_words[tile * IN_WORDS][37:32], fill_words[tile * IN_WORDS][48:40], position, place, cycle);
    $display("  got      %s", describe_word(got, position));
    $display("  expected %s", describe_word(want, position));
    if (position < OUT_WORDS - 1) begin
      columns = "";
      for (int i = 0; i < 8; i++) begin
        if (got[15 * i +: 15] !== want[15 * i +: 15]) begin
          columns = {columns, $sformatf(" %0d", 8 * (2 * block + position % 2) + i)};
        end
      end
      $display("  mantissas differ in tile columns%s", columns);
    end
    $display("  got %h expected %h", got[128:0], want[128:0]);
  endtask

  function automatic logic [1:0] fill_kind(int word);
    int data_word;
    if (word == 0) begin
      return 2'd0;
    end
    data_word = word - 1;
    if (data_word < CRITICAL_WORDS && data_word % 12 >= 8) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // Load the case and start the clock
  initial begin
    string base;
    int file;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset=%d", reset_run));
    void'($value$plusargs("reset_tile=%d", reset_tile));
    void'($value$plusargs("late_tile=%d", late_tile));
    void'($value$plusargs("late_latency=%d", late_latency));
    for (int i = 0; i + 8 <= case_name.len(); i++) begin
      if (case_name.substr(i, i + 7) == "workload") begin
        is_workload = 1'b1;
      end
    end
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    if (latency < 1) begin
      latency = 1;
    end
    if (late_latency < 1) begin
      late_latency = 1;
    end
    $display("hdr_lane_tb: case %s, period %0.3f ns, latency %0d, backpressure %0d%%, gaps %0d%%, seed %0d, reset %0d at tile %0d",
             case_name, period_ns, latency, backpressure, gaps, seed, reset_run, reset_tile);
    if (late_tile >= 0) begin
      $display("hdr_lane_tb: latency %0d from tile %0d on", late_latency, late_tile);
    end

    // Read the case files
    base = {"tests/cases/lane/", case_name};
    foreach (fill_words[i]) begin
      fill_words[i] = {4'hf, 128'b0};
    end
    foreach (expected[i]) begin
      expected[i] = {4'hf, 128'b0};
    end
    foreach (settings[i]) begin
      settings[i] = 32'hffff_ffff;
    end
    foreach (grant_cycle[i]) begin
      grant_cycle[i] = 0;
    end
    foreach (record_cycle[i]) begin
      record_cycle[i] = 0;
    end
    file = $fopen({base, ".cfg.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s.cfg.hex", base));
    end
    $fclose(file);
    $readmemh({base, ".cfg.hex"}, settings);
    $readmemh({base, ".in.hex"}, fill_words);
    $readmemh({base, ".out.hex"}, expected);

    // Check the case against the link formats
    tiles = int'(settings[0]);
    if (tiles < 1 || tiles > MAX_TILES || settings[9] === 32'hffff_ffff) begin
      fail($sformatf("%s.cfg.hex: bad tile count %0d or short file", base, tiles));
    end
    change_tile = settings[10] === 32'hffff_ffff ? tiles : int'(settings[10]);
    if (change_tile < tiles && (change_tile < 1 || settings[19] === 32'hffff_ffff)) begin
      fail($sformatf("%s.cfg.hex: bad settings change at tile %0d or short file", base, change_tile));
    end
    for (int i = 0; i < IN_WORDS * MAX_TILES; i++) begin
      if (i < IN_WORDS * tiles && fill_words[i][131:128] !== {2'b0, fill_kind(i % IN_WORDS)}) begin
        fail($sformatf("%s.in.hex: word %0d has kind %h", base, i, fill_words[i][131:128]));
      end
      if (i >= IN_WORDS * tiles && fill_words[i][131:128] !== 4'hf) begin
        fail($sformatf("%s.in.hex: more than %0d tiles", base, tiles));
      end
    end
    for (int i = 0; i < OUT_WORDS * MAX_TILES; i++) begin
      if (i < OUT_WORDS * tiles && expected[i][131:128] !== {3'b0, i % OUT_WORDS == OUT_WORDS - 1}) begin
        fail($sformatf("%s.out.hex: word %0d has kind %h", base, i, expected[i][131:128]));
      end
      if (i >= OUT_WORDS * tiles && expected[i][131:128] !== 4'hf) begin
        fail($sformatf("%s.out.hex: more than %0d tiles", base, tiles));
      end
    end

    $display("hdr_lane_tb: %0d tiles, gain %h, exposure %0d, first frame %0d",
             tiles, settings[1][15:0], settings[8][0], settings[9][0]);
    if (change_tile < tiles) begin
      $display("hdr_lane_tb: settings change before tile %0d to gain %h, exposure %0d",
               change_tile, settings[11][15:0], settings[18][0]);
    end

    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // Run the fill link, the result link and the checks
  always @(posedge clk) begin : bench
    int grants_now;
    int grant_time;
    int next_tile;
    int next_word;
    int index;
    logic eligible;
    logic held;
    logic moved_in;
    logic moved_out;
    logic reset_point;
    logic trigger;
    int pixels;
    int window;
    int fill_row;
    int read_word;
    logic shared;
    logic unexplained;

    cycle <= cycle + 1;

    // Hold the first settings until the case changes them
    if (cycle == 0) begin
      apply_settings(0);
    end

    // Apply random backpressure, or hold the result link ahead of a reset
    if (stall_left > 0) begin
      out_ready <= 1'b0;
    end else if (backpressure > 0) begin
      out_ready <= percent_roll() >= backpressure;
    end else begin
      out_ready <= 1'b1;
    end

    if (!rst_n) begin

      // Hold reset, then restart the case from its first tile
      reset_count <= reset_count + 1;
      wait_history <= '0;
      if (reset_count + 1 >= RESET_ACTED) begin
        powered <= 1'b1;
      end
      if (reset_count + 1 == RESET_CYCLES) begin
        rst_n <= 1'b1;
        reset_count <= 0;
        grants <= 0;
        send_tile <= 0;
        send_word <= 0;
        tiles_in <= 0;
        out_index <= 0;
        records <= 0;
        quiet <= QUIET_CYCLES;
        idle_run <= 0;
        last_progress <= cycle;
        if (!reset_done) begin
          first_release <= cycle + 1;
        end

        // Offer the first descriptor in the first cycle out of a mid-run reset
        if (reset_done) begin
          in_valid <= 1'b1;
          in_data <= fill_words[0][127:0];
          in_kind <= fill_words[0][129:128];
          $display("hdr_lane_tb: reset released at cycle %0d, descriptor offered at once", cycle + 1);
        end
      end

    end else begin

      // Count grants
      grants_now = grants + (tile_req ? 1 : 0);
      if (tile_req && grants < MAX_TILES + 4) begin
        grant_cycle[grants] <= cycle;
      end
      grants <= grants_now;

      // Advance the fill on a transfer
      moved_in = in_valid && in_ready;
      next_tile = send_tile;
      next_word = send_word;
      if (moved_in) begin
        last_progress <= cycle;
        if (send_word == 0) begin
          tiles_in <= tiles_in + 1;
        end
        next_word = send_word + 1;
        if (next_word == IN_WORDS) begin
          next_word = 0;
          next_tile = send_tile + 1;
        end
      end
      send_tile <= next_tile;
      send_word <= next_word;

      // Change the settings once every tile before the change has returned
      if (settings_frame == 0 && send_tile == change_tile && send_word == 0 && records == change_tile) begin
        apply_settings(1);
        settings_frame <= 1;
        settings_cycle <= cycle;
        $display("hdr_lane_tb: settings changed at cycle %0d, lane idle %b", cycle + 1, idle);
      end

      // Offer the next fill word once its tile is granted and the latency has passed
      if (!in_valid || moved_in) begin
        grant_time = 0;
        if (next_tile < grants) begin
          grant_time = grant_cycle[next_tile];
        end else if (next_tile == grants) begin
          grant_time = cycle;
        end
        eligible = next_tile < tiles
                   && (next_word != 0 || (next_tile < grants_now && cycle + 1 >= grant_time + tile_latency(next_tile)))
                   && (next_tile < change_tile || next_word != 0
                       || (settings_frame == 1 && cycle + 1 >= settings_cycle + SETTING_CYCLES));
        if (eligible && (gaps == 0 || percent_roll() >= gaps)) begin
          index = next_tile * IN_WORDS + next_word;
          in_valid <= 1'b1;
          in_data <= fill_words[index][127:0];
          in_kind <= fill_words[index][129:128];
        end else begin
          in_valid <= 1'b0;
        end
      end

      // Count stalls of both links
      if (in_valid && !in_ready) begin
        fill_waits <= fill_waits + 1;
      end
      if (out_valid && !out_ready) begin
        result_waits <= result_waits + 1;
      end

      // Allow a fill into a buffer that block 1 still reads only the
      // collision waits once the merge has returned the word's tile row. A
      // group's two reads fall in consecutive cycles and groups are at least
      // eight cycles apart, so no eight cycles hold more than two such waits.
      // The descriptor counts as tile row 0, and region rows 16 to 31 as row 15.
      fill_row = send_word == 0 ? 0 : send_word <= CRITICAL_WORDS ? (send_word - 1) / 12 : 15;
      read_word = (send_tile - 2) * OUT_WORDS + 33 + 2 * fill_row;
      shared = send_tile >= 2 && send_tile >= records + 2;
      unexplained = in_valid && !in_ready && quiet >= QUIET_CYCLES && shared && out_index > read_word;
      wait_history <= {wait_history[GROUP_CYCLES-2:0], unexplained};
      if ($countones({wait_history[GROUP_CYCLES-2:0], unexplained}) > GROUP_WAITS) begin
        fail($sformatf("in_ready low in more than %0d of %0d cycles at tile %0d word %0d, whose row the merge has returned",
                       GROUP_WAITS, GROUP_CYCLES, send_tile, send_word));
      end

      // Check every result word that moves
      moved_out = out_valid && out_ready;
      if (moved_out) begin
        last_progress <= cycle;
        if (out_index >= OUT_WORDS * tiles) begin
          fail($sformatf("result word beyond the %0d expected ones at cycle %0d", OUT_WORDS * tiles, cycle));
        end
        check_word(out_index, out_kind, out_data);
        if (mismatches >= MAX_REPORTS) begin
          fail($sformatf("%0d mismatching result words", mismatches));
        end
        if (out_kind === 1'b1) begin
          records <= records + 1;
          record_cycle[records] <= cycle;
          $display("hdr_lane_tb: tile %0d returned at cycle %0d", records, cycle);
        end
        out_index <= out_index + 1;
      end

      // Three grants stand before the first record: two after reset and one
      // when block 1 of the first tile starts its merge
      if (out_valid && out_kind && records == 0 && grants_now != 3) begin
        fail($sformatf("%0d tile requests before the first vector record, expected 3", grants_now));
      end

      // Track how long the output link has flowed
      if (!out_ready) begin
        quiet <= 0;
      end else if (quiet < QUIET_CYCLES) begin
        quiet <= quiet + 1;
      end

      // Check idle against the tiles held in every cycle. The lane registers rst_n and idle
      // once each, so idle settles two cycles after a release.
      held = tiles_in > records;
      if (idle_run < IDLE_AFTER_RESET) begin
        idle_run <= idle_run + 1;
      end
      if (idle_run >= IDLE_AFTER_RESET && idle !== !held) begin
        fail($sformatf("idle is %b with %0d tiles held at cycle %0d", idle, tiles_in - records, cycle));
      end

      // Reset the lane in the middle of a fill and a merge, from tile reset_tile on. The
      // second mode first holds out_ready low until the result queue is full.
      reset_point = reset_run != 0 && !reset_done && stall_left == 0 && send_word >= 150 && send_word <= 300
                    && out_index / OUT_WORDS >= reset_tile
                    && out_index % OUT_WORDS >= 1 && out_index % OUT_WORDS <= 60;
      if (reset_run == 2 && reset_point) begin
        stall_left <= QUEUE_STALL;
        $display("hdr_lane_tb: result link held low from cycle %0d", cycle + 1);
      end else if (stall_left > 0) begin
        stall_left <= stall_left - 1;
      end
      trigger = (reset_run == 1 && reset_point) || stall_left == 1;
      if (trigger) begin
        $display("hdr_lane_tb: reset at cycle %0d, filling tile %0d word %0d, returning tile %0d word %0d",
                 cycle + 1, send_tile, send_word, out_index / OUT_WORDS, out_index % OUT_WORDS);
        rst_n <= 1'b0;
        reset_done <= 1'b1;
        in_valid <= 1'b0;
        reset_count <= 0;
        if (settings_frame != 0) begin
          apply_settings(0);
          settings_frame <= 0;
        end
      end

      // Drain and finish
      if (out_index == OUT_WORDS * tiles && !trigger) begin
        drain <= drain + 1;
        if (out_valid) begin
          fail($sformatf("out_valid after the last result word at cycle %0d", cycle));
        end
        if (drain + 1 == DRAIN_CYCLES) begin
          if (reset_run != 0 && !reset_done) begin
            fail("the run ended before the reset point was reached");
          end
          if (mismatches > 0) begin
            fail($sformatf("%0d mismatching result words", mismatches));
          end
          if (grants_now != tiles + 2) begin
            fail($sformatf("%0d tile requests for %0d tiles, expected %0d", grants_now, tiles, tiles + 2));
          end
          if (idle !== 1'b1) begin
            fail("idle low after the last tile");
          end
          if (tiles >= 3) begin
            pixels = 512 * (tiles - 2);
            window = record_cycle[tiles - 1] - record_cycle[1];
            $display("hdr_lane_tb: %0d pixels in %0d cycles after the second tile, %0d a 1000 cycles",
                     pixels, window, pixels * 1000 / window);
          end

          // Report the throughput of a clean workload run only, and hold it to the budget,
          // which assumes a request latency of 100 cycles
          if (tiles >= 3 && backpressure == 0 && gaps == 0 && reset_run == 0 && is_workload) begin
            $display("FIGURE pixels_per_kcycle %0d", pixels * 1000 / window);
            if (latency <= 100 && pixels * 1000 / window < MIN_PIXELS_PER_KCYCLE) begin
              fail($sformatf("%0d pixels a 1000 cycles, below the %0d that 8K120 needs",
                             pixels * 1000 / window, MIN_PIXELS_PER_KCYCLE));
            end
          end
          $display("FIGURE cycles %0d", record_cycle[tiles - 1] - first_release + 1);
          $display("hdr_lane_tb: %0d tiles, %0d words checked, fill link waited %0d cycles, result link %0d",
                   tiles, OUT_WORDS * tiles, fill_waits, result_waits);
          $display("BENCH PASS");
          $finish;
        end
      end else begin
        drain <= 0;
      end
    end

    // Stop a hung run
    if (powered && cycle - last_progress > HANG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (fill tile %0d word %0d, result word %0d, %0d grants)",
                     HANG_CYCLES, send_tile, send_word, out_index, grants));
    end
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", MAX_CYCLES));
    end
  end

  // Port checks
  logic live;
  assign live = rst_n && powered;

  // Fill words are taken while the output link flows, unless the tile shares
  // its buffer with a tile that is still merged
  assert property (@(posedge clk) disable iff (!live)
    in_valid && send_tile < grants && send_tile < records + 2 && quiet >= QUIET_CYCLES |-> in_ready)
    else fail($sformatf("in_ready low during the fill of tile %0d word %0d with out_ready high", send_tile, send_word));

  // At most two tiles granted ahead of the returned ones, and a third only
  // once the oldest has returned a word
  assert property (@(posedge clk) disable iff (!live)
    grants + int'(tile_req) <= 2 + records + int'(out_valid && out_kind) + int'(out_index % OUT_WORDS != 0))
    else fail($sformatf("tile request %0d with %0d tiles returned, more than two buffers", grants + 1, records));

  // Nothing moves while the reset acts
  assert property (@(posedge clk) !rst_n && reset_count >= RESET_ACTED |-> !out_valid && !in_ready && !tile_req)
    else fail("out_valid, in_ready or tile_req high in reset");

  // No result word before a tile has been sent
  assert property (@(posedge clk) disable iff (!live) tiles_in == 0 |-> !out_valid)
    else fail($sformatf("out_valid before any fill word at cycle %0d", cycle));

  // Result words hold until they move
  assert property (@(posedge clk) disable iff (!live)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_kind))
    else fail($sformatf("result word %0d changed or dropped while out_ready was low", out_index));

endmodule
