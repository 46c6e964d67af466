// Four-state check of the vector request gap

`timescale 1ns/1ps

module hdr_vectors_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame_start = 1'b0;
  logic         vec_req_grant = 1'b0;
  logic         row_release = 1'b0;
  logic [1:0]   row_release_lane = 2'd0;
  logic         row_release_half = 1'b0;
  int           failures = 0;

  logic         vec_req_valid;
  logic [1:0]   vec_req_lane;
  logic [33:0]  vec_req_addr;
  logic         vec_free;
  logic [7:0]   vec_ready;
  logic         pred_ack;
  logic         pred_valid;
  logic [4:0]   pred_px_step;
  logic [7:0]   pred_py;

  localparam logic [33:0] BASE = 34'h2_aaaa_0000;

  always #0.4545 clk = ~clk;

  // One tile a lane-row, so that each lane-row is one beat
  hdr_vectors dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .cfg_tiles        (6'd1),
    .cfg_rows         (9'd8),
    .cfg_vec_in_base  (BASE),
    .cfg_first_frame  (1'b0),
    .vec_req_valid    (vec_req_valid),
    .vec_req_lane     (vec_req_lane),
    .vec_req_addr     (vec_req_addr),
    .vec_req_grant    (vec_req_grant),
    .vec_load         (1'b0),
    .vec_lane         (2'd0),
    .vec_data         (128'd0),
    .vec_free         (vec_free),
    .vec_ready        (vec_ready),
    .pred_req         (1'b0),
    .pred_lane        (2'd0),
    .pred_half        (1'b0),
    .pred_tx          (6'd0),
    .pred_ack         (pred_ack),
    .pred_valid       (pred_valid),
    .pred_px_step     (pred_px_step),
    .pred_py          (pred_py),
    .row_release      (row_release),
    .row_release_lane (row_release_lane),
    .row_release_half (row_release_half)
  );

  // Report a failed expectation
  task automatic expect_true(input string what, input logic value);
    if (value !== 1'b1) begin
      failures++;
      $display("xcheck: %s does not hold at %0t", what, $time);
    end
  endtask

  // Grant every request in its own cycle and check the request
  logic [8:0] granted_row;
  always @(negedge clk) begin
    vec_req_grant <= 1'b0;
    if (rst_n === 1'b1) begin
      expect_true("vec_req_valid known", !$isunknown(vec_req_valid));
      if (vec_req_valid === 1'b1) begin
        expect_true("vector address of the requested lane-row",
          vec_req_addr === BASE + {20'd0, dut.request_row, dut.request_lane, dut.request_beat});
        vec_req_grant <= 1'b1;
      end
    end
  end

  // Start a frame, whose first requests fill both halves of every lane
  task automatic start_frame();
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    wait (dut.request_active === 1'b0 && dut.candidate === 4'd0 && dut.request_gap === 3'd0);
    @(negedge clk);
  endtask

  // Free lane 0's half after a grant, so that the start comes at the gap given
  task automatic start_at_gap(input logic [2:0] gap);
    row_release_lane = 2'd0;
    row_release_half = dut.next_row[0][0];
    wait (vec_req_grant === 1'b1);
    @(negedge clk);
    while (dut.request_gap !== gap + 3'd1) begin
      @(negedge clk);
    end
    row_release = 1'b1;
    @(negedge clk);
    row_release = 1'b0;
    expect_true($sformatf("start at gap %0d", gap), dut.start_request === 1'b1 && dut.request_gap === gap);
  endtask

  initial begin
    // Start from unknown state with the reset asserted
    $display("xcheck: reset asserted");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    start_frame();

    // A start in the last cycle of a gap waits a cycle for its address
    $display("xcheck: start at gap 1");
    row_release_lane = 2'd1;
    row_release_half = dut.next_row[1][0];
    row_release = 1'b1;
    @(negedge clk);
    row_release = 1'b0;
    start_at_gap(3'd1);
    @(negedge clk);
    expect_true("no request in the cycle after a start at gap 1", vec_req_valid === 1'b0);
    expect_true("gap 1 after a start at gap 1", dut.request_gap === 3'd1);
    @(negedge clk);
    expect_true("request a cycle later", vec_req_valid === 1'b1 && vec_req_lane === 2'd0);

    // A core reset in a start cycle loads the reset state
    $display("xcheck: core reset in a start cycle");
    start_frame();
    row_release_lane = 2'd2;
    row_release_half = dut.next_row[2][0];
    row_release = 1'b1;
    @(negedge clk);
    row_release = 1'b0;
    start_at_gap(3'd1);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_true("gap 0 after a reset in a start cycle", dut.request_gap === 3'd0);
    expect_true("no request active after a reset in a start cycle", dut.request_active === 1'b0);
    expect_true("no request after a reset in a start cycle", vec_req_valid === 1'b0);
    expect_true("address cleared by the reset", vec_req_addr === 34'd0);
    repeat (20) @(negedge clk);
    expect_true("no request before a frame starts", vec_req_valid === 1'b0);

    if (failures == 0) begin
      $display("xcheck: the vector request gap holds at a start in its last cycle and at a reset in a start cycle");
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d expectations failed", failures);
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
