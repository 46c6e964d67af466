// AHB-Lite register driver

`timescale 1ns/1ps

module hdr_top_tb_ahb (
  input  logic        hclk,
  output logic        hsel,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [11:0] haddr,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int SLOTS = 8;
  localparam real DRIVE_DELAY_NS = 0.2;

  // Transfers of one sequence
  bit          slot_write [SLOTS];
  logic [11:0] slot_addr [SLOTS];
  logic [31:0] slot_wdata [SLOTS];
  logic [31:0] slot_rdata [SLOTS];
  realtime     slot_time [SLOTS];

  int errors = 0;
  int transfers = 0;

  // Measure the clock phases
  realtime rise_time = 0.0;
  realtime high_ns = 0.0;
  realtime period_ns = 0.0;

  always @(posedge hclk) begin
    if (rise_time > 0.0) begin
      period_ns = $realtime - rise_time;
    end
    rise_time = $realtime;
  end

  always @(negedge hclk) begin
    high_ns = $realtime - rise_time;
  end

  task automatic report_error(input string message);
    errors++;
    $display("%0t ERROR ahb: %s", $realtime, message);
  endtask

  initial begin
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    hwdata = '0;
  end

  function automatic void set_slot(input int index, input bit is_write, input logic [11:0] addr,
                                    input logic [31:0] data);
    slot_write[index] = is_write;
    slot_addr[index] = addr;
    slot_wdata[index] = data;
  endfunction

  // Run slots 0 to count-1 back to back from the current rising edge. Inputs change a little after the edge, as
  // they would behind a flop of the fabric, so that no bench process races the registers on the edge.
  task automatic run_now(input int count);
    logic [31:0] early;
    bit          early_taken;
    for (int i = 0; i <= count; i++) begin
      // Drive address phase i and data phase i-1 shortly after the edge
      #(DRIVE_DELAY_NS);
      if (i < count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = slot_write[i];
        hsize = 3'd2;
        haddr = slot_addr[i];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (i > 0 && slot_write[i - 1]) begin
        hwdata = slot_wdata[i - 1];
      end

      // Sample just ahead of the falling edge too
      early_taken = 0;
      if (i > 0 && high_ns > DRIVE_DELAY_NS + 0.1) begin
        #(high_ns - DRIVE_DELAY_NS - 0.05);
        early = hrdata;
        early_taken = 1;
      end

      // Sample in the middle of the data phase
      @(negedge hclk);
      if (i > 0) begin
        if (!hreadyout || hresp) begin
          report_error($sformatf("access to 0x%03h: hreadyout %0d hresp %0d", slot_addr[i - 1], hreadyout, hresp));
        end
        if (!slot_write[i - 1]) begin
          slot_rdata[i - 1] = hrdata;
        end
      end

      // Read data must hold through the data phase, up to the edge where a manager takes it
      if (i > 0 && !slot_write[i - 1] && early_taken && period_ns > high_ns + 0.1) begin
        #(period_ns - high_ns - 0.05);
        if (hrdata !== slot_rdata[i - 1] || early !== slot_rdata[i - 1]) begin
          report_error($sformatf("read of 0x%03h: hrdata 0x%08h, 0x%08h and 0x%08h in one data phase",
                                 slot_addr[i - 1], early, slot_rdata[i - 1], hrdata));
        end
      end
      @(posedge hclk);
      if (i < count) begin
        slot_time[i] = $realtime;
      end
    end
    transfers += count;
  endtask

  task automatic run(input int count);
    @(posedge hclk);
    run_now(count);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    slot_write[0] = 1'b1;
    slot_addr[0] = addr;
    slot_wdata[0] = data;
    run(1);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    slot_write[0] = 1'b0;
    slot_addr[0] = addr;
    run(1);
    data = slot_rdata[0];
  endtask

endmodule
