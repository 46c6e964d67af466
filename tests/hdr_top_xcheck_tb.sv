// Four-state reset check of the top

`timescale 1ns/1ps

module hdr_top_xcheck_tb;

  logic         clk = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         checking = 1'b0;
  int           failures = 0;

  logic [2:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic [2:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_rready;
  logic         m_axi_bready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [83:0]  scan_out;

  always #0.4545 clk = ~clk;
  always #1.25 ahb_hclk = ~ahb_hclk;

  hdr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rid     (3'd0),
    .m_axi_rdata   (512'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bid     (3'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_haddr     (12'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (84'd0),
    .scan_out      (scan_out)
  );

  // Check one control signal
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("xcheck: %s is unknown at %0t", name, $time);
      end
    end
  endtask

  // Sample every control output of the top and the lanes
  always @(posedge clk) begin
    if (checking) begin
      check("m_axi_arvalid", m_axi_arvalid);
      check("m_axi_awvalid", m_axi_awvalid);
      check("m_axi_wvalid", m_axi_wvalid);
      check("m_axi_rready", m_axi_rready);
      check("m_axi_bready", m_axi_bready);
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
      check("irq", irq);
      check("u_lane0.tile_req", dut.u_lane0.tile_req);
      check("u_lane0.idle", dut.u_lane0.idle);
      check("u_lane0.in_ready", dut.u_lane0.in_ready);
      check("u_lane0.out_valid", dut.u_lane0.out_valid);
      check("u_lane1.tile_req", dut.u_lane1.tile_req);
      check("u_lane1.idle", dut.u_lane1.idle);
      check("u_lane1.in_ready", dut.u_lane1.in_ready);
      check("u_lane1.out_valid", dut.u_lane1.out_valid);
      check("u_lane2.tile_req", dut.u_lane2.tile_req);
      check("u_lane2.idle", dut.u_lane2.idle);
      check("u_lane2.in_ready", dut.u_lane2.in_ready);
      check("u_lane2.out_valid", dut.u_lane2.out_valid);
      check("u_lane3.tile_req", dut.u_lane3.tile_req);
      check("u_lane3.idle", dut.u_lane3.idle);
      check("u_lane3.in_ready", dut.u_lane3.in_ready);
      check("u_lane3.out_valid", dut.u_lane3.out_valid);
      check("u_lane0.in_valid", dut.u_lane0.in_valid);
      check("u_lane3.in_valid", dut.u_lane3.in_valid);
      check("u_lane0.out_ready", dut.u_lane0.out_ready);
      check("u_lane3.out_ready", dut.u_lane3.out_ready);
    end
  end

  initial begin
    // Start from unknown state with both resets asserted
    $display("xcheck: both resets asserted");
    repeat (4) @(posedge ahb_hclk);
    @(negedge clk);
    checking = 1'b1;
    repeat (40) @(posedge clk);

    // Release both resets
    @(posedge ahb_hclk);
    ahb_hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released");
    repeat (300) @(posedge clk);

    // Core reset alone with the lanes idle
    $display("xcheck: core reset alone");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // AHB reset alone
    $display("xcheck: AHB reset alone");
    @(posedge ahb_hclk);
    ahb_hresetn <= 1'b0;
    repeat (4) @(posedge ahb_hclk);
    ahb_hresetn <= 1'b1;
    repeat (300) @(posedge clk);

    if (failures == 0) begin
      $display("xcheck: no control output unknown after reset");
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d unknown samples", failures);
      $error("XCHECK FAIL");
    end
    $finish;
  end

endmodule
