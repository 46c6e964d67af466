// Reference store buffer, 256 x 128

module hdr_sram_ref (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Split by width, both halves share the address
  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
