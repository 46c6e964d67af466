Release 2.0, the 1.25 GHz grade: RTL patch applied after release 1.2's.
Each file's changes are listed with their reason ahead of its diff.

AR channel registered at the pins (design review, release 2.0 review, case 3).
The two-entry address queue, whose count compare and pointer mux drove
m_axi_arvalid and m_axi_araddr, becomes a port register and one entry behind
it, with the same capacity and issue timing. m_axi_arready only selects what
the port register loads.
  hunk 1: the queue's registers
  hunk 2: the issue stage waits while both entries are full
  hunk 3: refill of the port register, oldest first, and assertion
          ar_request_stable

diff --git a/rtl/top/hdr_fetch.sv b/rtl/top/hdr_fetch.sv
--- a/rtl/top/hdr_fetch.sv
+++ b/rtl/top/hdr_fetch.sv
@@ -142,10 +142,10 @@ module hdr_fetch (
   logic [1:0]  s1_k;
   logic        s1_update_ref;
   logic        s1_update_raw;
-  logic [33:0] ar_addr [2];
-  logic        ar_write_ptr;
-  logic        ar_read_ptr;
-  logic [1:0]  ar_count;
+  logic        ar_valid;
+  logic [33:0] ar_addr;
+  logic        ar_hold_valid;
+  logic [33:0] ar_hold_addr;
   logic [7:0]  outstanding;
 
   // Tracker
@@ -224,7 +224,7 @@ module hdr_fetch (
   logic [1:0]  grant_lane;
   logic [3:0]  grant;
 
-  assign s1_move = s1_valid && ar_count != 2'd2;
+  assign s1_move = s1_valid && !(ar_valid && ar_hold_valid);
   assign can_issue = (!s1_valid || s1_move) && outstanding != 8'(TRACKER_DEPTH);
   assign vec_req_grant = vec_req_valid && can_issue;
   assign pick_critical = pick_onehot(eligible & critical, rr_last);
@@ -637,32 +637,55 @@ module hdr_fetch (
     end
   end
 
-  // Address queue in front of the port
+  // Address queue in front of the port, its head in the port register and one entry behind it.
+  // The port drives m_axi_arvalid and m_axi_araddr from flops, and m_axi_arready only selects
+  // what the port register loads.
   logic        ar_pop;
+  logic        ar_free;
+  logic [33:0] s1_addr;
 
   assign ar_pop = m_axi_arvalid && m_axi_arready;
-  assign m_axi_arvalid = ar_count != 2'd0 && bus_enable;
-  assign m_axi_araddr = {ar_addr[ar_read_ptr], 6'd0};
+  assign ar_free = !ar_valid || ar_pop;
+  assign s1_addr = s1_row + {32'd0, s1_k};
+  assign m_axi_arvalid = ar_valid && bus_enable;
+  assign m_axi_araddr = {ar_addr, 6'd0};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ar_addr[0] <= 34'd0;
-      ar_addr[1] <= 34'd0;
-      ar_write_ptr <= 1'b0;
-      ar_read_ptr <= 1'b0;
-      ar_count <= 2'd0;
+      ar_valid <= 1'b0;
+      ar_addr <= 34'd0;
+      ar_hold_valid <= 1'b0;
+      ar_hold_addr <= 34'd0;
     end else begin
-      if (s1_move) begin
-        ar_addr[ar_write_ptr] <= s1_row + {32'd0, s1_k};
-        ar_write_ptr <= !ar_write_ptr;
+      // Refill the port register, oldest entry first
+      if (ar_free) begin
+        if (ar_hold_valid) begin
+          ar_valid <= 1'b1;
+          ar_addr <= ar_hold_addr;
+        end else if (s1_move) begin
+          ar_valid <= 1'b1;
+          ar_addr <= s1_addr;
+        end else begin
+          ar_valid <= 1'b0;
+        end
       end
-      if (ar_pop) begin
-        ar_read_ptr <= !ar_read_ptr;
+
+      // Park a request behind a waiting port register
+      if (s1_move && (!ar_free || ar_hold_valid)) begin
+        ar_hold_valid <= 1'b1;
+        ar_hold_addr <= s1_addr;
+      end else if (ar_free) begin
+        ar_hold_valid <= 1'b0;
       end
-      ar_count <= ar_count + {1'b0, s1_move} - {1'b0, ar_pop};
     end
   end
 
+  // Check that a request waiting at the port stays unchanged
+  ar_request_stable: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    (m_axi_arvalid && !m_axi_arready) |=> m_axi_arvalid && $stable(m_axi_araddr)
+  );
+
   // Outstanding reads, from grant to returned beat
   always_ff @(posedge clk) begin
     if (!rst_n) begin

New module, the R register slice (design review, release 2.0 review, cases
1 and 3): valid, data and response registered together, held while not
taken, m_axi_rready from a flop that counts the slice as a second skid entry;
assertions slice_room, slice_hold, slice_leave.

diff --git a/rtl/top/hdr_read_slice.sv b/rtl/top/hdr_read_slice.sv
new file mode 100644
--- /dev/null
+++ b/rtl/top/hdr_read_slice.sv
@@ -0,0 +1,74 @@
+// Read channel register slice
+
+module hdr_read_slice (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         bus_enable,
+  input  logic         scan_en,
+
+  // Read data channel
+  input  logic         m_axi_rvalid,
+  output logic         m_axi_rready,
+  input  logic [511:0] m_axi_rdata,
+  input  logic [1:0]   m_axi_rresp,
+
+  // Held beat
+  output logic         slice_valid,
+  output logic [511:0] slice_data,
+  output logic [1:0]   slice_resp,
+  input  logic         slice_pop,
+  input  logic         skid_next
+);
+
+  logic ready_q;
+  logic r_fire;
+  logic slice_next;
+  logic slice_clk;
+
+  assign m_axi_rready = ready_q && bus_enable;
+  assign r_fire = m_axi_rvalid && m_axi_rready;
+  assign slice_next = r_fire || (slice_valid && !slice_pop);
+
+  // Capture data and response together
+  hdr_clock_gate u_slice_gate (
+    .clk         (clk),
+    .enable      (r_fire || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (slice_clk)
+  );
+
+  always_ff @(posedge slice_clk) begin
+    slice_data <= m_axi_rdata & {512{rst_n}};
+    slice_resp <= m_axi_rresp & {2{rst_n}};
+  end
+
+  // Count the slice as a second skid entry. The channel is open in the next cycle only if the
+  // slice and the skid register behind it will not both hold a beat, so a beat taken then always
+  // finds room, and m_axi_rready comes from a flop.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slice_valid <= 1'b0;
+      ready_q <= 1'b0;
+    end else begin
+      slice_valid <= slice_next;
+      ready_q <= !(slice_next && skid_next);
+    end
+  end
+
+  // Check that a beat is never overwritten, held beats stay unchanged, and a popped beat leaves
+  slice_room: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    r_fire |-> !slice_valid || slice_pop
+  );
+
+  slice_hold: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    (slice_valid && !slice_pop) |=> slice_valid && $stable(slice_data) && $stable(slice_resp)
+  );
+
+  slice_leave: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    (slice_pop && !r_fire) |=> !slice_valid
+  );
+
+endmodule

R channel behind a full register slice at the pins (design review, release
2.0 review, cases 1 and 3). m_axi_rvalid reached the read tracker's head
load, the top's worst port path in the path reports of release 1.2. The
tracker now pops and names the lane as a beat leaves the slice, never at the
pin.
  hunk 1: the slice at the pins
  hunk 2: the pop at the slice's output, and the skid state the slice counts
  hunk 3: the fill-order sequencer steps on the pop
  hunks 4 to 7: pin and skid registers, and the read errors, take the beat
          and response from the slice
  hunk 8: assertions read_occupancy, read_pop_at_slice, read_beat_tracked

diff --git a/rtl/top/hdr_read_dist.sv b/rtl/top/hdr_read_dist.sv
--- a/rtl/top/hdr_read_dist.sv
+++ b/rtl/top/hdr_read_dist.sv
@@ -81,8 +81,30 @@ module hdr_read_dist (
   logic [1:0]   desc_count [4];
   logic [7:0]   desc_clk;
 
-  // Route the pin beat
-  logic         r_fire;
+  // Register slice at the pins
+  logic         slice_valid;
+  logic [511:0] slice_data;
+  logic [1:0]   slice_resp;
+  logic         slice_pop;
+  logic         skid_next;
+
+  hdr_read_slice u_slice (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .bus_enable   (bus_enable),
+    .scan_en      (scan_en),
+    .m_axi_rvalid (m_axi_rvalid),
+    .m_axi_rready (m_axi_rready),
+    .m_axi_rdata  (m_axi_rdata),
+    .m_axi_rresp  (m_axi_rresp),
+    .slice_valid  (slice_valid),
+    .slice_data   (slice_data),
+    .slice_resp   (slice_resp),
+    .slice_pop    (slice_pop),
+    .skid_next    (skid_next)
+  );
+
+  // Route the slice beat
   logic         pin_move;
   logic         pin_free;
   logic         pin_from_skid;
@@ -98,15 +120,15 @@ module hdr_read_dist (
     end
   end
 
-  // Take m_axi_rready from registers alone. The lanes' in_ready crosses the spine and would
-  // leave too little of the period for the port budget, so a beat that arrives while the pin
-  // register waits for its lane goes to the skid register, and the channel closes a cycle later.
+  // Pop the tracker as the beat leaves the slice, never at the pins, so that each beat is named
+  // by its own entry. A beat that leaves while the pin register waits for its lane goes to the
+  // skid register, and the slice closes the channel when both would be full.
   assign pin_move = pin_valid && (pin_to_vector ? vec_free : |(pin_select & take));
   assign pin_free = !pin_valid || pin_move;
   assign pin_from_skid = skid_valid && pin_free;
-  assign m_axi_rready = trk_valid && !skid_valid && bus_enable;
-  assign r_fire = m_axi_rvalid && m_axi_rready;
-  assign trk_pop = r_fire;
+  assign slice_pop = slice_valid && trk_valid && !skid_valid;
+  assign skid_next = !pin_free && (skid_valid || slice_pop);
+  assign trk_pop = slice_pop;
 
   // Follow each lane's fill order to find the kind and useful words of its returning beat.
   // A tile's word offset comes with its descriptor, which heads the lane's queue until the
@@ -155,7 +177,7 @@ module hdr_read_dist (
         seq_k[i] <= 2'd0;
         seq_off[i] <= 2'd0;
       end
-    end else if (r_fire && !trk_vector) begin
+    end else if (slice_pop && !trk_vector) begin
       seq_started[trk_lane] <= 1'b1;
       seq_off[trk_lane] <= head_off;
       if (head_raw) begin
@@ -186,30 +208,30 @@ module hdr_read_dist (
     end
   end
 
-  // Capture a beat at the pin, from the bus or from the skid register
+  // Capture a beat at the pin, from the slice or from the skid register
   hdr_clock_gate u_pin_gate (
     .clk         (clk),
-    .enable      ((r_fire && pin_free) || pin_from_skid || !rst_n),
+    .enable      ((slice_pop && pin_free) || pin_from_skid || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (pin_clk)
   );
 
   always_ff @(posedge pin_clk) begin
-    pin_data <= (skid_valid ? skid_data : m_axi_rdata) & {512{rst_n}};
+    pin_data <= (skid_valid ? skid_data : slice_data) & {512{rst_n}};
   end
 
   hdr_clock_gate u_skid_gate (
     .clk         (clk),
-    .enable      ((r_fire && !pin_free) || !rst_n),
+    .enable      ((slice_pop && !pin_free) || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (skid_clk)
   );
 
   always_ff @(posedge skid_clk) begin
-    skid_data <= m_axi_rdata & {512{rst_n}};
+    skid_data <= slice_data & {512{rst_n}};
   end
 
-  // The skid register is empty whenever a beat is taken, so a beat either enters the pin
+  // The skid register is empty whenever a beat leaves the slice, so a beat either enters the pin
   // register or waits in the skid register, and the pin register then refills from it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -233,7 +255,7 @@ module hdr_read_dist (
       read_decode <= 1'b0;
       read_lane_error <= 4'd0;
     end else begin
-      if (r_fire && pin_free) begin
+      if (slice_pop && pin_free) begin
         pin_valid <= 1'b1;
         pin_lane <= trk_lane;
         pin_select <= r_select;
@@ -242,7 +264,7 @@ module hdr_read_dist (
         pin_first <= head_first;
         pin_last <= head_last;
         pin_desc <= !head_started;
-      end else if (r_fire) begin
+      end else if (slice_pop) begin
         skid_valid <= 1'b1;
         skid_lane <= trk_lane;
         skid_select <= r_select;
@@ -264,10 +286,10 @@ module hdr_read_dist (
       end else if (pin_move) begin
         pin_valid <= 1'b0;
       end
-      read_error <= r_fire && m_axi_rresp != 2'b00;
-      read_decode <= r_fire && m_axi_rresp == 2'b11;
+      read_error <= slice_pop && slice_resp != 2'b00;
+      read_decode <= slice_pop && slice_resp == 2'b11;
       for (int i = 0; i < 4; i++) begin
-        read_lane_error[i] <= r_fire && m_axi_rresp != 2'b00 && trk_lane == 2'(i);
+        read_lane_error[i] <= slice_pop && slice_resp != 2'b00 && trk_lane == 2'(i);
       end
     end
   end
@@ -420,4 +442,21 @@ module hdr_read_dist (
     (&in_ready && skid_valid && (!pin_valid || (pin_to_vector ? vec_free : pin_lane_open))) |=> !skid_valid
   );
 
+  // Check that the channel is open only while the slice or the skid register is free
+  read_occupancy: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    m_axi_rready |-> !(slice_valid && skid_valid)
+  );
+
+  // Check that the tracker pops only with a beat in the slice, and that every held beat has its entry
+  read_pop_at_slice: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    trk_pop |-> slice_valid && trk_valid
+  );
+
+  read_beat_tracked: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    slice_valid |-> trk_valid
+  );
+
 endmodule

AW and W stay as they are, already driven from flops (design review, release
2.0 review, case 3).
  hunk 1: assertions aw_request_stable and w_beat_stable

diff --git a/rtl/top/hdr_writeback.sv b/rtl/top/hdr_writeback.sv
--- a/rtl/top/hdr_writeback.sv
+++ b/rtl/top/hdr_writeback.sv
@@ -631,6 +631,17 @@ module hdr_writeback (
     end
   end
 
+  // Check that a waiting write address or write beat stays unchanged
+  aw_request_stable: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    (m_axi_awvalid && !m_axi_awready) |=> m_axi_awvalid && $stable(m_axi_awaddr)
+  );
+
+  w_beat_stable: assert property (
+    @(posedge clk) disable iff (!rst_n || !bus_enable)
+    (m_axi_wvalid && !m_axi_wready) |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wstrb)
+  );
+
   // Check that a granted lane holds a word, and that its kind agrees with the word order
   for (genvar i = 0; i < 4; i++) begin : g_kind_check
     link_valid: assert property (

Error cause re-arm count sized in time (design review, release 2.0 review,
case 2): 18 cycles with a fifth bit, 16.0 ns with the synchronizer at 0.8 ns.
A request that a reset cut holds further launches by its own acknowledge,
which reaches the launch logic two hclk periods and three cycles after the
reset (7.4 ns at 0.8 ns). The race with jittered synchronizers and one-cycle
core resets (make GRADE=1250 cause-race-counts) fails every count up to 7 at
0.8 ns and passes 8 and more, so 18 keeps 8.6 ns of margin. The alive count
and the start check hold at 0.8 ns as they are (specification, section
Release 2.0).
  hunk 1: the count

diff --git a/rtl/top/hdr_cfg_cdc.sv b/rtl/top/hdr_cfg_cdc.sv
--- a/rtl/top/hdr_cfg_cdc.sv
+++ b/rtl/top/hdr_cfg_cdc.sv
@@ -317,21 +317,22 @@ module hdr_cfg_cdc #(
     end
   end
 
-  // Hold the next error request back for 15 cycles after either reset. A request that the reset
+  // Hold the next error request back for 18 cycles after either reset. A request that the reset
   // cut can still cross and set INT_STATUS.ERROR a few hclk edges later, and the register side must
-  // then find its causes still in the launch register.
-  logic [3:0]  rearm_count;
+  // then find its causes still in the launch register until the request's own acknowledge holds
+  // the launch, 7.4 ns after the reset at 0.8 ns. The count holds 16.0 ns with its synchronizer.
+  logic [4:0]  rearm_count;
   logic        error_ack;
 
   always_ff @(posedge clk) begin
     if (!rst_n || ahb_in_reset) begin
-      rearm_count <= 4'd15;
-    end else if (rearm_count != 4'd0) begin
-      rearm_count <= rearm_count - 4'd1;
+      rearm_count <= 5'd18;
+    end else if (rearm_count != 5'd0) begin
+      rearm_count <= rearm_count - 5'd1;
     end
   end
 
-  assign error_ack = error_ack_sync || rearm_count != 4'd0;
+  assign error_ack = error_ack_sync || rearm_count != 5'd0;
 
   // Report AXI error responses, merging those that arrive during a handshake
   logic        error_event;
