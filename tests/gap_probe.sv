// Request gap probe

module gap_probe (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_request,
  input  logic [2:0] request_gap,
  input  logic [1:0] start_lane,
  input  logic [8:0] start_row
);

  int starts = 0;

  // Count lane-row starts in the last cycle of the request gap
  always @(posedge clk) begin
    if (rst_n && start_request && request_gap == 3'd1) begin
      starts++;
      $display("%t gap probe: lane %0d row %0d starts at request gap 1", $realtime, start_lane, start_row);
    end
  end

  final begin
    $display("gap probe: %0d starts at request gap 1", starts);
  end

endmodule

bind hdr_vectors gap_probe u_gap_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .start_request (start_request),
  .request_gap   (request_gap),
  .start_lane    (start_lane),
  .start_row     (next_row[start_lane])
);
