diff -ruN a/rtl/lane/hdr_align.sv b/rtl/lane/hdr_align.sv
--- a/rtl/lane/hdr_align.sv
+++ b/rtl/lane/hdr_align.sv
@@ -289,8 +289,10 @@
     end
   end
 
-  // Check the read bound of four cycles
-  read_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) $past(read_stage[0], 4) |-> group_fresh);
+  // Check the read bound of four cycles, on issues whose window holds no reset. A core reset of one clk edge at
+  // the port lasts three cycles here, so it can clear an issue between its look-back and its check.
+  read_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
+    $past(read_stage[0], 4) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1) |-> group_fresh);
 
   // Check that the winner lies inside the region
   region_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) issue |-> (column_start <= 8'd56) && (row_start <= 8'd31) && !column_start[0]);
