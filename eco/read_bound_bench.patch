diff -ruN a/tb/hdr_top_tb.sv b/tb/hdr_top_tb.sv
--- a/tb/hdr_top_tb.sv
+++ b/tb/hdr_top_tb.sv
@@ -1356,6 +1356,93 @@
     run_frame(ctrl, 0, f);
   endtask
 
+  // Core resets of one and two clk edges while the lanes merge, at spread clock phases and points of a tile,
+  // each followed by a new start, then a whole frame. Such a pulse reaches a lane as a reset of three or four
+  // cycles, so checks that look back over several cycles meet state from before it.
+  localparam int CORE_PULSES = 16;
+
+  // Read STATUS in the four hclk cycles after a pulse, of which one must show CORE_RESET. The core's
+  // status crosses into hclk through two-flop synchronizers, so the first reads may still show the core
+  // as it was before a pulse this short.
+  task automatic wait_core_reset_shown(input real release_time, input string what);
+    bit shown;
+    shown = 0;
+    for (int k = 0; k < 4; k++) begin
+      u_ahb.set_slot(k, 0, STATUS, 0);
+    end
+    @(posedge ahb_hclk);
+    u_ahb.run_now(4);
+    for (int k = 0; k < 4; k++) begin
+      shown |= u_ahb.slot_rdata[k][2];
+    end
+    if (!shown) begin
+      report_error($sformatf("%s: STATUS.CORE_RESET not set in the %0.1f cycles after the release", what,
+                             (u_ahb.slot_time[3] - release_time) / period_ns));
+    end
+  endtask
+
+  task automatic run_core_pulses();
+    logic [31:0] ctrl;
+    real start_phase;
+    real end_phase;
+    real release_time;
+    string what;
+    int edges;
+    int target;
+    int extra;
+    int f;
+    ctrl = entry_value(first_start());
+    program_settings();
+    for (int k = 0; k < CORE_PULSES; k++) begin
+      set_regions();
+      f = new_frame();
+      write_setting(CTRL, ctrl);
+
+      // Wait for a part of the frame's writes, then for a part of a tile
+      target = frame_beats[f] * (1 + k % 5) / 8;
+      extra = (k * 137) % 541;
+      while (w_total - frame_w_start[f] < target && cycle - frame_arm_cycle[f] < frame_timeout()) begin
+        @(posedge clk);
+      end
+      wait_cycles(extra);
+      if (w_total - frame_w_start[f] >= frame_beats[f]) begin
+        report_error($sformatf("pulse %0d: frame %0d ended before its pulse", k + 1, f + 1));
+      end
+
+      // Hold rst_n low across one or two rising edges, for 1.0 to 2.0 periods
+      edges = 1 + k % 2;
+      start_phase = 0.05 + 0.9 * real'((k * 37) % 100) / 100.0;
+      if (edges == 1) begin
+        end_phase = start_phase + (0.95 - start_phase) * real'((k * 61) % 100) / 100.0;
+      end else begin
+        end_phase = start_phase * real'((k * 61) % 100) / 100.0;
+      end
+      if (edges == 1) begin
+        what = $sformatf("pulse %0d over one edge", k + 1);
+      end else begin
+        what = $sformatf("pulse %0d over two edges", k + 1);
+      end
+      irq_forbidden = 1;
+      @(posedge clk);
+      #(period_ns * start_phase);
+      rst_n = 1'b0;
+      abandon_frame(f);
+      repeat (edges) @(posedge clk);
+      #(period_ns * end_phase);
+      rst_n = 1'b1;
+      release_time = $realtime;
+      $display("%0t %s, %0.2f periods long, after %0d of %0d writes", $realtime, what,
+               real'(edges) - start_phase + end_phase, w_total - frame_w_start[f], frame_beats[f]);
+      wait_core_reset_shown(release_time, what);
+      follow_core_reset_release(release_time, what);
+      irq_forbidden = 0;
+    end
+    expect_register(INT_STATUS, 32'h3, 32'h0, "INT_STATUS after the core reset pulses");
+
+    // A whole frame after the pulses
+    run_frame(ctrl, 0, f);
+  endtask
+
   // AHB reset alone during a frame
   task automatic run_ahb_reset();
     logic [31:0] ctrl;
@@ -2696,6 +2783,7 @@
         end
         "core": begin
           run_core_reset();
+          run_core_pulses();
           check_start_limits();
         end
         "ahb": begin
