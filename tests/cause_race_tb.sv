// Error cause crossing around resets
//
// Every two-flop synchronizer is tests/cause_race_sync.sv, which catches a change close to a
// clock edge one edge early or late at random, as hardware can. Core resets of one clk cycle
// are among the groups.

`timescale 1ps/1ps

module cause_race_tb;

  localparam int HCLK_PERIOD = 2500;
  localparam int DEFAULT_CLK_PERIOD = 909;
  localparam int DRIVE_DELAY = 100;

  // Take the clk period from +period_ps, high phase first
  int     clk_period = DEFAULT_CLK_PERIOD;
  int     clk_high;
  int     clk_low;
  bit     period_ready = 1'b0;

  // The crossing's bound on the path from cause_launch into ERROR_CAUSE is one clk period
  longint cause_bound = DEFAULT_CLK_PERIOD;

  // Trial timeline, in edges counted from the start of clk
  localparam int RESET_HCLK = 28;
  localparam int RESET_CLK = 78;
  localparam int WATCH_CLK = 40;
  localparam int SETTLE_HCLK = 40;

  // Sweep of the error against the reset: AHB resets of one and two hclk cycles, core resets of
  // one, two and four clk cycles, each without and with a stream of write errors
  localparam int GROUPS = 10;
  localparam int FIRST_CYCLE = -14;
  localparam int LAST_CYCLE = 6;
  localparam int PHASE_STEP = 23;
  localparam int STREAM_DELAYS = 6;

  // Assert ahb_hresetn early, midway and late in its hclk cycle. Only a late one lets a request
  // cross a two-cycle pulse.
  localparam int AHB_OFFSETS = 3;
  localparam int AHB_OFFSET [AHB_OFFSETS] = '{100, 1250, 2400};

  localparam int REPORT_LIMIT = 12;
  localparam longint WATCHDOG = 64'd30_000_000_000;

  // Clocks, clk restartable at any phase to hclk
  logic hclk = 1'b0;
  logic clk = 1'b0;
  bit   clk_hold = 1'b0;
  int   clk_edges = 0;

  always #(HCLK_PERIOD / 2) hclk = !hclk;

  initial begin
    wait (period_ready);
    forever begin
      wait (!clk_hold);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  // Register side and handshakes
  logic        hresetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        read_error = 1'b0;
  logic [3:0]  read_lane_error = 4'd0;
  logic        write_error = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [293:0] settings_core;
  logic         frame_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         start;
  logic [293:0] settings;
  logic         pending;
  logic         busy;
  logic         core_reset;
  logic         done;
  logic         error;
  logic [6:0]   cause_launch;
  logic [31:0]  cycles;
  logic [31:0]  stalls;

  hdr_regs u_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (1'b0),
    .hsel         (1'b0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .haddr        (12'h000),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .start        (start),
    .settings     (settings),
    .pending      (pending),
    .busy         (busy),
    .core_reset   (core_reset),
    .done         (done),
    .error        (error),
    .cause_launch (cause_launch),
    .cycles_in    (cycles),
    .stalls_in    (stalls)
  );

  hdr_cfg_cdc u_cdc (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .start           (start),
    .settings_in     (settings),
    .pending         (pending),
    .busy            (busy),
    .core_reset      (core_reset),
    .done            (done),
    .error           (error),
    .cause_launch    (cause_launch),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .lanes_idle      (1'b1),
    .frame_end       (1'b0),
    .read_error      (read_error),
    .write_error     (write_error),
    .read_decode     (1'b0),
    .write_decode    (1'b0),
    .read_lane_error (read_lane_error),
    .rvalid          (1'b0),
    .rready          (1'b0),
    .frame_start     (frame_start),
    .settings        (settings_core),
    .cycles          (cycles),
    .stalls          (stalls)
  );

  // Checks, each counted once a trial
  typedef enum int {
    CAUSE_MISSING,
    CAUSE_WRONG,
    MARGIN_SHORT,
    MODEL_STEP,
    CHECKS
  } check_e;

  bit check_failed [CHECKS];
  int check_trials [CHECKS];

  // Trial state
  bit     watching = 1'b0;
  int     group = 0;
  int     trial_phase = 0;
  int     trial_offset = 0;
  int     trial_cycle = 0;
  int     trial_stream = 0;
  longint reset_time = 0;
  longint release_time = 0;
  int     read_launch = 0;
  longint read_launch_time = 0;
  longint read_take_time = 0;

  // Results
  int     trials = 0;
  int     failed_trials = 0;
  int     reported = 0;
  int     takes = 0;
  longint worst_margin = 64'h7fff_ffff;
  string  worst_place = "none";
  longint group_margin = 64'h7fff_ffff;
  int     group_failed = 0;
  int     crossed = 0;
  int     cut = 0;
  int     dropped = 0;

  function automatic bit core_group(input int index);
    return index >= 4;
  endfunction

  function automatic int pulse_cycles(input int index);
    case (index / 2)
      0: return 1;
      1: return 2;
      2: return 1;
      3: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic string group_name(input int index);
    string name;
    if (core_group(index)) begin
      name = "rst_n";
    end else begin
      name = "ahb_hresetn";
    end
    name = $sformatf("%s %0d-cycle pulse", name, pulse_cycles(index));
    if (index % 2 == 1) begin
      name = {name, ", write errors"};
    end
    return name;
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic string trial_name();
    string name;
    name = $sformatf("%s, phase %0d ps, reset %0d ps into its cycle, error cycle %0d", group_name(group),
                     trial_phase, trial_offset, trial_cycle);
    if (trial_stream >= 0) begin
      name = $sformatf("%s, write errors from cycle %0d", name, trial_stream);
    end
    return name;
  endfunction

  task automatic fail(input check_e check, input string message);
    if (!check_failed[check] && reported < REPORT_LIMIT) begin
      $display("  FAIL %s, %0d ps after the reset: %s", trial_name(), $time - reset_time, message);
      reported++;
    end
    check_failed[check] = 1'b1;
  endtask

  // Number each error launch and keep the causes that it loads, by the low byte of its number
  int         launches = 0;
  logic [6:0] launch_cause [256];

  always @(posedge clk) begin
    if (u_cdc.error_launch) begin
      launch_cause[8'(launches + 1)] <= u_cdc.cause_held;
      launches <= launches + 1;
      if (watching && u_cdc.cause_held[0] && read_launch == 0) begin
        read_launch = launches + 1;
        read_launch_time = $time;
      end
    end
  end

  // Follow each launch through the request synchronizer to the cycle that sets ERROR. The
  // synchronizer (tests/cause_race_sync.sv) carries each value's launch number beside it.
  int error_source = 0;

  assign u_cdc.u_error_request_sync.source_tag = launches;

  always @(posedge hclk) begin
    error_source <= u_cdc.u_error_request_sync.stage2_tag;
  end

  // Note the clk edge of the last change of the launch register
  longint     cause_change_time = 0;
  logic [6:0] cause_last = 7'd0;

  always @(posedge clk) begin
    longint edge_time;
    edge_time = $time;
    #1;
    if (cause_launch != cause_last) begin
      cause_change_time = edge_time;
      cause_last = cause_launch;
    end
  end

  // Check every hclk edge, after the design has taken it
  always @(posedge hclk) begin
    if (watching && hresetn) begin
      bit         take;
      int         request;
      logic [7:0] cause_before;
      logic [7:0] expected;
      longint     edge_time;
      longint     margin;

      take = error;
      request = error_source;
      cause_before = u_regs.error_cause;
      edge_time = $time;
      if (u_cdc.error_request_sync && u_cdc.u_error_request_sync.stage2_tag == 0) begin
        fail(MODEL_STEP, "request synchronizer holds a request with no launch");
      end
      #1;

      // Look for an ERROR without a cause
      if (u_regs.int_status[1] && u_regs.error_cause == 8'h00) begin
        fail(CAUSE_MISSING, "INT_STATUS.ERROR set with ERROR_CAUSE zero");
      end

      if (take) begin
        takes++;

        // Compare the causes taken with those of the request that crossed
        expected = {launch_cause[8'(request)], 1'b0};
        if (u_regs.error_cause != (cause_before | expected)) begin
          fail(CAUSE_WRONG, $sformatf("ERROR_CAUSE 0x%02h after 0x%02h, but request %0d carried 0x%02h",
                                      u_regs.error_cause, cause_before, request, expected));
        end
        if (request == read_launch && read_take_time == 0) begin
          read_take_time = edge_time;
        end

        // Measure how long cause_launch has held still
        margin = edge_time - cause_change_time;
        if (margin < group_margin) begin
          group_margin = margin;
        end
        if (margin < worst_margin) begin
          worst_margin = margin;
          worst_place = trial_name();
        end
        if (margin < cause_bound) begin
          fail(MARGIN_SHORT, $sformatf("cause_launch changed %0d ps before the hclk edge that took it", margin));
        end
      end
    end
  end

  // Run one trial: the clk phase to hclk, the reset's offset into its clock cycle, the clk edge,
  // counted from the first after the reset, at which the core takes the read error, and the clk
  // edge, counted from the release, at which the write errors start (negative for none)
  task automatic run_trial(input int phase, input int offset, input int error_cycle, input int stream_cycle);
    longint start_time;
    int     reset_delay;
    longint first_edge;

    trial_phase = phase;
    trial_offset = offset;
    trial_cycle = error_cycle;
    trial_stream = stream_cycle;
    for (int check = 0; check < CHECKS; check++) begin
      check_failed[check] = 1'b0;
    end

    // Hold both resets and stop clk low
    watching = 1'b0;
    hresetn = 1'b0;
    rst_n = 1'b0;
    read_error = 1'b0;
    read_lane_error = 4'd0;
    write_error = 1'b0;
    clk_hold = 1'b1;
    repeat (3) @(posedge hclk);

    // Restart clk at the phase and release both resets
    start_time = $time;
    #(phase);
    clk_edges = 0;
    clk_hold = 1'b0;
    wait (clk_edges == 4);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    // Find the first clk edge after the reset under test
    if (core_group(group)) begin
      reset_delay = phase + (RESET_CLK - 1) * clk_period + offset;
    end else begin
      reset_delay = RESET_HCLK * HCLK_PERIOD + offset;
    end
    reset_time = start_time + longint'(reset_delay);
    first_edge = (reset_time - start_time - longint'(phase)) / longint'(clk_period) + 2;
    release_time = 0;
    read_launch = 0;
    read_launch_time = 0;
    read_take_time = 0;
    wait (clk_edges == WATCH_CLK);
    watching = 1'b1;

    fork
      // Pulse the reset, then start the stream of write errors
      begin
        if (core_group(group)) begin
          wait (clk_edges == RESET_CLK);
          #(offset);
          rst_n = 1'b0;
          repeat (pulse_cycles(group)) @(posedge clk);
          #(offset);
          rst_n = 1'b1;
        end else begin
          #(reset_time - $time);
          hresetn = 1'b0;
          repeat (pulse_cycles(group)) @(posedge hclk);
          #(offset);
          hresetn = 1'b1;
        end
        release_time = $time;
        if (stream_cycle >= 0) begin
          repeat (stream_cycle) @(posedge clk);
          #(DRIVE_DELAY);
          write_error = 1'b1;
        end
      end

      // Raise a read error on lane 2 for the one cycle before the chosen edge
      begin
        wait (clk_edges == int'(first_edge) + error_cycle - 1);
        #(DRIVE_DELAY);
        read_error = 1'b1;
        read_lane_error = 4'b0100;
        @(posedge clk);
        #(DRIVE_DELAY);
        read_error = 1'b0;
        read_lane_error = 4'd0;
      end
    join

    // Let every request cross, then classify the read error's request
    repeat (SETTLE_HCLK) @(posedge hclk);
    watching = 1'b0;
    write_error = 1'b0;
    trials++;
    if (check_failed.or() != 1'b0) begin
      failed_trials++;
      group_failed++;
    end
    for (int check = 0; check < CHECKS; check++) begin
      check_trials[check] += int'(check_failed[check]);
    end
    if (read_launch == 0) begin
      dropped++;
    end else if (read_take_time == 0) begin
      cut++;
    end else if (read_launch_time < release_time && read_take_time > reset_time) begin
      crossed++;
    end
  endtask

  // Report one synchronizer's resolutions; each kind must have occurred
  bit jitter_ok;

  task automatic report_jitter(input string name, input int early, input int as_rtl, input int late);
    $display("  %s %0d, %0d, %0d", padded(name, 22), early, as_rtl, late);
    if (early == 0 || as_rtl == 0 || late == 0) begin
      $display("  FAIL %s did not resolve changes in all three ways", name);
      jitter_ok = 1'b0;
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("watchdog expired after %0d trials", trials);
    $display("RACE FAIL");
    $finish;
  end

  // Sweep every group over clk phases, reset offsets, error cycles and the start of the write errors
  initial begin
    // Read the period before clk starts
    if ($value$plusargs("period_ps=%d", clk_period)) begin
      if (clk_period < 200 || clk_period > 2500) begin
        $display("RACE FAIL");
        $fatal(1, "period_ps=%0d is outside 200 to 2500 ps", clk_period);
      end
    end
    clk_high = (clk_period + 1) / 2;
    clk_low = clk_period - clk_high;
    cause_bound = longint'(clk_period);
    period_ready = 1'b1;

    $display("clk period %0d ps (%0d high, %0d low), hclk period %0d ps", clk_period, clk_high, clk_low,
             HCLK_PERIOD);
    $display("read error from cycle %0d to %0d around each reset, clk phase in steps of %0d ps", FIRST_CYCLE,
             LAST_CYCLE, PHASE_STEP);
    $display("write errors from cycle 0 to %0d after the release", STREAM_DELAYS - 1);
    $display("synchronizers catch a change within %0d ps of a clock edge early or late at random",
             u_cdc.u_error_request_sync.aperture);
    $display("%s  trials  crossed    cut  dropped  failed  worst margin", padded("group", 40));
    for (group = 0; group < GROUPS; group++) begin
      int group_trials;
      int offset_count;
      int first_stream;
      int last_stream;
      int phase_limit;
      group_trials = trials;
      group_failed = 0;
      group_margin = 64'h7fff_ffff;
      crossed = 0;
      cut = 0;
      dropped = 0;
      offset_count = core_group(group) ? 1 : AHB_OFFSETS;
      first_stream = group % 2 == 1 ? 0 : -1;
      last_stream = group % 2 == 1 ? STREAM_DELAYS - 1 : -1;
      // Sweep the clk phase over one hclk period for a core reset, which falls at a clk edge, so
      // that the reset meets every hclk edge
      phase_limit = core_group(group) ? HCLK_PERIOD : clk_period;
      for (int offset_index = 0; offset_index < offset_count; offset_index++) begin
        for (int phase = PHASE_STEP / 2; phase < phase_limit; phase += PHASE_STEP) begin
          for (int error_cycle = FIRST_CYCLE; error_cycle <= LAST_CYCLE; error_cycle++) begin
            for (int stream_cycle = first_stream; stream_cycle <= last_stream; stream_cycle++) begin
              run_trial(phase, AHB_OFFSET[offset_index], error_cycle, stream_cycle);
            end
          end
        end
      end
      $display("%s  %6d  %7d  %5d  %7d  %6d  %0d ps", padded(group_name(group), 40), trials - group_trials,
               crossed, cut, dropped, group_failed, group_margin);
      $fflush();
    end

    // Summarize
    $display("");
    $display("%0d trials, %0d causes taken, %0d trials failed", trials, takes, failed_trials);
    $display("  %6d with INT_STATUS.ERROR set and ERROR_CAUSE zero", check_trials[CAUSE_MISSING]);
    $display("  %6d with causes taken other than those of the request that crossed", check_trials[CAUSE_WRONG]);
    $display("  %6d with cause_launch changed within %0d ps before it was taken", check_trials[MARGIN_SHORT],
             cause_bound);
    $display("  %6d with a request caught that carried no launch", check_trials[MODEL_STEP]);
    $display("worst margin %0d ps: %s", worst_margin, worst_place);

    // Show that each synchronizer on the causes' path resolved changes early, as the RTL and late
    jitter_ok = 1'b1;
    $display("synchronizer changes resolved early, as the RTL and late:");
    report_jitter("u_error_request_sync", u_cdc.u_error_request_sync.early_changes,
                  u_cdc.u_error_request_sync.rtl_changes, u_cdc.u_error_request_sync.late_changes);
    report_jitter("u_error_ack_sync", u_cdc.u_error_ack_sync.early_changes, u_cdc.u_error_ack_sync.rtl_changes,
                  u_cdc.u_error_ack_sync.late_changes);
    report_jitter("u_hresetn_sync", u_cdc.u_hresetn_sync.early_changes, u_cdc.u_hresetn_sync.rtl_changes,
                  u_cdc.u_hresetn_sync.late_changes);
    report_jitter("u_alive_sync", u_cdc.u_alive_sync.early_changes, u_cdc.u_alive_sync.rtl_changes,
                  u_cdc.u_alive_sync.late_changes);
    if (failed_trials == 0 && takes > 0 && jitter_ok) begin
      $display("RACE PASS");
    end else begin
      $display("RACE FAIL");
    end
    $finish;
  end

endmodule
