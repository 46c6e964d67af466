diff -ru a/rtl/top/hdr_cfg_cdc.sv b/rtl/top/hdr_cfg_cdc.sv
--- a/rtl/top/hdr_cfg_cdc.sv
+++ b/rtl/top/hdr_cfg_cdc.sv
@@ -13,6 +13,7 @@
   output logic                      core_reset,
   output logic                      done,
   output logic                      error,
+  output logic [6:0]                cause_launch,
 
   // Core side
   input  logic                      clk,
@@ -22,6 +23,9 @@
   input  logic                      frame_end,
   input  logic                      read_error,
   input  logic                      write_error,
+  input  logic                      read_decode,
+  input  logic                      write_decode,
+  input  logic [3:0]                read_lane_error,
   input  logic                      rvalid,
   input  logic                      rready,
   output logic                      frame_start,
@@ -313,12 +317,28 @@
     end
   end
 
+  // Hold the next error request back for 15 cycles after either reset. A request that the reset
+  // cut can still cross and set INT_STATUS.ERROR a few hclk edges later, and the register side must
+  // then find its causes still in the launch register.
+  logic [3:0]  rearm_count;
+  logic        error_ack;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || ahb_in_reset) begin
+      rearm_count <= 4'd15;
+    end else if (rearm_count != 4'd0) begin
+      rearm_count <= rearm_count - 4'd1;
+    end
+  end
+
+  assign error_ack = error_ack_sync || rearm_count != 4'd0;
+
   // Report AXI error responses, merging those that arrive during a handshake
   logic        error_event;
   logic        error_launch;
 
   assign error_event = read_error || write_error;
-  assign error_launch = !error_request && !error_ack_sync && error_held;
+  assign error_launch = !error_request && !error_ack && error_held;
 
   always_ff @(posedge clk) begin
     if (!rst_n || ahb_in_reset) begin
@@ -327,11 +347,34 @@
     end else begin
       if (error_launch) begin
         error_request <= 1'b1;
-      end else if (error_request && error_ack_sync) begin
+      end else if (error_request && error_ack) begin
         error_request <= 1'b0;
       end
       error_held <= (error_held && !error_launch) || error_event;
     end
   end
 
+  // Collect the causes beside error_held: read, write, decode error and the lanes of failed reads
+  logic [6:0]  cause_event;
+  logic [6:0]  cause_held;
+
+  assign cause_event = {read_lane_error, read_decode || write_decode, write_error, read_error};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || ahb_in_reset) begin
+      cause_held <= 7'd0;
+    end else begin
+      cause_held <= (cause_held & {7{!error_launch}}) | cause_event;
+    end
+  end
+
+  // Hold the causes of each error request for the register side, which takes them three hclk edges
+  // after its synchronizer catches the request. Neither reset clears them, because the unreset
+  // request synchronizer can still carry a request across after either reset cut it.
+  always_ff @(posedge clk) begin
+    if (error_launch) begin
+      cause_launch <= cause_held;
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/hdr_read_dist.sv b/rtl/top/hdr_read_dist.sv
--- a/rtl/top/hdr_read_dist.sv
+++ b/rtl/top/hdr_read_dist.sv
@@ -35,7 +35,9 @@
   output logic [127:0] vec_data,
   input  logic         vec_free,
 
-  output logic         read_error
+  output logic         read_error,
+  output logic         read_decode,
+  output logic [3:0]   read_lane_error
 );
 
   // Pin register
@@ -228,6 +230,8 @@
       skid_last <= 2'd0;
       skid_desc <= 1'b0;
       read_error <= 1'b0;
+      read_decode <= 1'b0;
+      read_lane_error <= 4'd0;
     end else begin
       if (r_fire && pin_free) begin
         pin_valid <= 1'b1;
@@ -261,6 +265,10 @@
         pin_valid <= 1'b0;
       end
       read_error <= r_fire && m_axi_rresp != 2'b00;
+      read_decode <= r_fire && m_axi_rresp == 2'b11;
+      for (int i = 0; i < 4; i++) begin
+        read_lane_error[i] <= r_fire && m_axi_rresp != 2'b00 && trk_lane == 2'(i);
+      end
     end
   end
 
diff -ru a/rtl/top/hdr_regs.sv b/rtl/top/hdr_regs.sv
--- a/rtl/top/hdr_regs.sv
+++ b/rtl/top/hdr_regs.sv
@@ -31,6 +31,7 @@
   input  logic                      core_reset,
   input  logic                      done,
   input  logic                      error,
+  input  logic [6:0]                cause_launch,
   input  logic [31:0]               cycles_in,
   input  logic [31:0]               stalls_in
 );
@@ -61,6 +62,7 @@
   localparam logic [9:0] MOTION_PENALTY = 10'h016;
   localparam logic [9:0] CYCLES = 10'h017;
   localparam logic [9:0] STALLS = 10'h018;
+  localparam logic [9:0] ERROR_CAUSE = 10'h019;
 
   localparam int BANKS = 20;
 
@@ -303,6 +305,28 @@
     end
   end
 
+  // Keep the error causes, each set in the cycle that sets INT_STATUS.ERROR and winning over a clear
+  logic [7:0]  error_cause;
+  logic [7:0]  cause_clear;
+  logic [7:0]  cause_set;
+
+  assign cause_clear = (write && access_word == ERROR_CAUSE) ? hwdata[7:0] : 8'h00;
+  assign cause_set = {cause_launch & {7{error}}, start_write && !geometry_ok};
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      error_cause <= 8'h00;
+    end else begin
+      error_cause <= (error_cause & ~cause_clear) | cause_set;
+    end
+  end
+
+  // Check that every error that INT_STATUS takes brings its cause along
+  error_has_cause: assert property (
+    @(posedge hclk) disable iff (hresetn !== 1'b1)
+    int_set[1] |=> error_cause != 8'h00
+  );
+
   // Capture the counters of the last completed frame, static while done is raised. They are reset
   // a cycle late to keep the AHB reset port out of the crossing's paths, and still read zero in the
   // first cycle after the reset.
@@ -357,6 +381,7 @@
         MOTION_PENALTY: hrdata = {24'd0, motion_penalty};
         CYCLES: hrdata = cycles;
         STALLS: hrdata = stalls;
+        ERROR_CAUSE: hrdata = {24'd0, error_cause};
         default: hrdata = 32'd0;
       endcase
     end
diff -ru a/rtl/top/hdr_top.sv b/rtl/top/hdr_top.sv
--- a/rtl/top/hdr_top.sv
+++ b/rtl/top/hdr_top.sv
@@ -133,6 +133,10 @@
   logic                      frame_done;
   logic                      read_error;
   logic                      write_error;
+  logic                      read_decode;
+  logic                      write_decode;
+  logic [3:0]                read_lane_error;
+  logic [6:0]                cause_launch;
   logic [3:0]                lane_idle;
 
   hdr_regs #(.SETTINGS_WIDTH(SETTINGS_WIDTH)) u_regs (
@@ -156,6 +160,7 @@
     .core_reset (core_reset),
     .done       (done),
     .error      (error),
+    .cause_launch (cause_launch),
     .cycles_in  (cycles),
     .stalls_in  (stalls)
   );
@@ -170,6 +175,7 @@
     .core_reset  (core_reset),
     .done        (done),
     .error       (error),
+    .cause_launch (cause_launch),
     .clk         (clk),
     .rst_n       (core_rst_n[0]),
     .scan_en     (scan_en),
@@ -177,6 +183,9 @@
     .frame_end   (frame_done),
     .read_error  (read_error),
     .write_error (write_error),
+    .read_decode (read_decode),
+    .write_decode (write_decode),
+    .read_lane_error (read_lane_error),
     .rvalid      (m_axi_rvalid),
     .rready      (m_axi_rready),
     .frame_start (frame_start),
@@ -356,7 +365,9 @@
     .vec_lane     (vec_lane),
     .vec_data     (vec_data),
     .vec_free     (vec_free),
-    .read_error   (read_error)
+    .read_error   (read_error),
+    .read_decode  (read_decode),
+    .read_lane_error (read_lane_error)
   );
 
   // Result links
@@ -391,7 +402,8 @@
     .m_axi_bready     (m_axi_bready),
     .m_axi_bresp      (m_axi_bresp),
     .frame_done       (frame_done),
-    .write_error      (write_error)
+    .write_error      (write_error),
+    .write_decode     (write_decode)
   );
 
   // Lanes, west to east
diff -ru a/rtl/top/hdr_writeback.sv b/rtl/top/hdr_writeback.sv
--- a/rtl/top/hdr_writeback.sv
+++ b/rtl/top/hdr_writeback.sv
@@ -33,7 +33,8 @@
   input  logic [1:0]   m_axi_bresp,
 
   output logic         frame_done,
-  output logic         write_error
+  output logic         write_error,
+  output logic         write_decode
 );
 
   // Per-lane state
@@ -567,6 +568,7 @@
       w_strobe <= 8'd0;
       b_outstanding <= 8'd0;
       write_error <= 1'b0;
+      write_decode <= 1'b0;
     end else begin
       if (job_active && job_phase == 3'd0) begin
         aw_addr <= job_vector ? vector_addr : row_addr[job_lane];
@@ -591,6 +593,7 @@
         b_outstanding <= b_outstanding - 8'd1;
       end
       write_error <= b_fire && m_axi_bresp != 2'b00;
+      write_decode <= b_fire && m_axi_bresp == 2'b11;
     end
   end
 
