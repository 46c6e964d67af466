// Core reset synchronizer

module hdr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_flop_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so scan controls the register resets
  assign rst_sync_n = test_mode ? rst_n : stage2;

  // Give logic that gates ports the flop output alone, without the bypass.
  // Synthesis merges a bypass multiplexer into the gates that it feeds, and
  // case analysis on test_mode can then no longer cut rst_n from the data
  // paths behind them. The flop still falls at once with rst_n in both modes.
  assign rst_flop_n = stage2;

endmodule
