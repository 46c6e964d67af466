diff -ru a/rtl/top/hdr_vectors.sv b/rtl/top/hdr_vectors.sv
--- a/rtl/top/hdr_vectors.sv
+++ b/rtl/top/hdr_vectors.sv
@@ -132,7 +132,12 @@
         request_lane <= start_lane;
         request_row <= next_row[start_lane];
         request_beat <= 3'd0;
-        if (request_gap == 3'd0) begin
+        // The address registers the new fields a cycle after they load, so
+        // a start leaves a gap of at least one: 0 and 1 load 1, larger gaps
+        // count down
+        if (request_gap == 3'd1) begin
+          request_gap <= 3'd1;
+        end else if (request_gap == 3'd0) begin
           request_gap <= 3'd1;
         end else begin
           request_gap <= request_gap - 3'd1;
@@ -341,4 +346,15 @@
     end
   end
 
+  // Check that no request goes out in the cycle after a request field
+  // loads, since the address registers the fields one cycle later
+  logic request_fields_load;
+
+  assign request_fields_load = vec_req_grant ? request_beat != last_beat : start_request;
+
+  request_address_loaded: assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+    request_fields_load |=> !vec_req_valid
+  );
+
 endmodule
