// Frame handshakes between the register and core clocks

module hdr_cfg_cdc #(
  parameter int SETTINGS_WIDTH = 294
) (
  // Register side
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      start,
  input  logic [SETTINGS_WIDTH-1:0] settings_in,
  output logic                      pending,
  output logic                      busy,
  output logic                      core_reset,
  output logic                      done,
  output logic                      error,

  // Core side
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      lanes_idle,
  input  logic                      frame_end,
  input  logic                      read_error,
  input  logic                      write_error,
  input  logic                      rvalid,
  input  logic                      rready,
  output logic                      frame_start,
  output logic [SETTINGS_WIDTH-1:0] settings,
  output logic [31:0]               cycles,
  output logic [31:0]               stalls
);

  localparam logic [1:0] START_WAIT_LOW = 2'd0;
  localparam logic [1:0] START_IDLE = 2'd1;
  localparam logic [1:0] START_CHECK = 2'd2;

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_RUN = 2'd1;
  localparam logic [1:0] FRAME_DONE = 2'd2;
  localparam logic [1:0] FRAME_WAIT = 2'd3;

  // Register-side handshake state
  logic        request;
  logic        done_seen;
  logic        error_seen;

  // Core-side handshake state
  logic        alive;
  logic [4:0]  alive_count;
  logic        active;
  logic        done_request;
  logic        error_request;
  logic        error_held;
  logic [1:0]  start_state;
  logic [1:0]  check_count;
  logic [1:0]  frame_state;
  logic        frame_silent;

  // Crossings into the core clock
  logic        request_sync;
  logic        hresetn_sync;
  logic        done_ack_sync;
  logic        error_ack_sync;
  logic        ahb_in_reset;

  hdr_sync #(.RESET_VALUE(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  hdr_sync #(.RESET_VALUE(1)) u_hresetn_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (hresetn_sync)
  );

  hdr_sync #(.RESET_VALUE(1)) u_done_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_seen),
    .q     (done_ack_sync)
  );

  hdr_sync #(.RESET_VALUE(1)) u_error_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_seen),
    .q     (error_ack_sync)
  );

  assign ahb_in_reset = !hresetn_sync;

  // Crossings into the register clock
  logic        alive_sync;
  logic        active_sync;
  logic        done_request_sync;
  logic        error_request_sync;

  // Leave these unreset to track the core through an AHB reset. Status and a held start are
  // then right in the first cycle after it.
  hdr_sync #(.RESET_VALUE(0)) u_alive_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (alive),
    .q     (alive_sync)
  );

  hdr_sync #(.RESET_VALUE(0)) u_active_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (active),
    .q     (active_sync)
  );

  // Leave the completion requests unreset too. done_seen and error_seen start high, so a
  // request left from before an AHB reset is never taken for a new one.
  hdr_sync #(.RESET_VALUE(1)) u_done_request_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (done_request),
    .q     (done_request_sync)
  );

  hdr_sync #(.RESET_VALUE(1)) u_error_request_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (error_request),
    .q     (error_request_sync)
  );

  assign core_reset = !alive_sync;
  assign busy = active_sync;

  // Raise the start request once the last frame has ended, and drop it when the core runs the new one
  always_ff @(posedge hclk) begin
    if (!hresetn || !alive_sync) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end
      if (request && active_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
      end else if (pending && !active_sync) begin
        request <= 1'b1;
      end
    end
  end

  // Take a completion only after the last request was seen low
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done_seen <= 1'b1;
      error_seen <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= done_request_sync && !done_seen;
      error <= error_request_sync && !error_seen;
      done_seen <= done_request_sync;
      error_seen <= error_request_sync;
    end
  end

  // Hold the core status low for 16 cycles after a core reset, so the register side always sees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_count <= 5'd0;
      alive <= 1'b0;
    end else begin
      if (!alive_count[4]) begin
        alive_count <= alive_count + 5'd1;
      end
      alive <= alive_count[4];
    end
  end

  // Take a start, copy the settings and check that no AHB reset overlapped the copy
  logic        take_start;
  logic        launch;
  logic        copy_clk;

  assign take_start = start_state == START_IDLE && request_sync && !ahb_in_reset && frame_state == FRAME_IDLE
                      && lanes_idle;
  assign launch = start_state == START_CHECK && check_count == 2'd3 && !ahb_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= START_WAIT_LOW;
      check_count <= 2'd0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= launch;
      case (start_state)
        START_WAIT_LOW: begin
          if (!request_sync && alive) begin
            start_state <= START_IDLE;
          end
        end
        START_IDLE: begin
          if (ahb_in_reset) begin
            start_state <= START_WAIT_LOW;
          end else if (take_start) begin
            start_state <= START_CHECK;
            check_count <= 2'd0;
          end
        end
        default: begin
          check_count <= check_count + 2'd1;
          if (ahb_in_reset || check_count == 2'd3) begin
            start_state <= START_WAIT_LOW;
          end
        end
      endcase
    end
  end

  hdr_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    settings <= settings_in & {SETTINGS_WIDTH{rst_n}};
  end

  // Run the frame and report its end. A frame that saw an AHB reset ends without a completion.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= FRAME_WAIT;
      active <= 1'b0;
      done_request <= 1'b0;
      frame_silent <= 1'b0;
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          if (launch) begin
            frame_state <= FRAME_RUN;
            active <= 1'b1;
            frame_silent <= 1'b0;
          end
        end
        FRAME_RUN: begin
          if (ahb_in_reset) begin
            frame_silent <= 1'b1;
          end
          if (frame_end) begin
            if (frame_silent || ahb_in_reset) begin
              frame_state <= FRAME_IDLE;
              active <= 1'b0;
            end else begin
              frame_state <= FRAME_DONE;
              done_request <= 1'b1;
            end
          end
        end
        FRAME_DONE: begin
          if (ahb_in_reset || done_ack_sync) begin
            frame_state <= FRAME_WAIT;
            active <= 1'b0;
            done_request <= 1'b0;
          end
        end
        default: begin
          if (!done_ack_sync) begin
            frame_state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  // Count cycles and read stalls of the frame in halves, each upper half a cycle behind its carry
  logic        counting;
  logic        cycles_carry;
  logic        stalls_carry;

  assign counting = frame_state == FRAME_RUN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      stalls <= 32'd0;
      cycles_carry <= 1'b0;
      stalls_carry <= 1'b0;
    end else if (frame_state == FRAME_IDLE && launch) begin
      cycles <= 32'd0;
      stalls <= 32'd0;
      cycles_carry <= 1'b0;
      stalls_carry <= 1'b0;
    end else begin
      if (counting) begin
        cycles[15:0] <= cycles[15:0] + 16'd1;
      end
      if (counting && rvalid && !rready) begin
        stalls[15:0] <= stalls[15:0] + 16'd1;
      end
      cycles_carry <= counting && cycles[15:0] == 16'hFFFF;
      stalls_carry <= counting && rvalid && !rready && stalls[15:0] == 16'hFFFF;
      if (cycles_carry) begin
        cycles[31:16] <= cycles[31:16] + 16'd1;
      end
      if (stalls_carry) begin
        stalls[31:16] <= stalls[31:16] + 16'd1;
      end
    end
  end

  // Report AXI error responses, merging those that arrive during a handshake
  logic        error_event;
  logic        error_launch;

  assign error_event = read_error || write_error;
  assign error_launch = !error_request && !error_ack_sync && error_held;

  always_ff @(posedge clk) begin
    if (!rst_n || ahb_in_reset) begin
      error_request <= 1'b0;
      error_held <= 1'b0;
    end else begin
      if (error_launch) begin
        error_request <= 1'b1;
      end else if (error_request && error_ack_sync) begin
        error_request <= 1'b0;
      end
      error_held <= (error_held && !error_launch) || error_event;
    end
  end

endmodule
