diff --git a/tests/unit/lane_deskew_tb.sv b/tests/unit/lane_deskew_tb.sv
index 27c99e6..987c267 100644
--- a/tests/unit/lane_deskew_tb.sv
+++ b/tests/unit/lane_deskew_tb.sv
@@ -134,11 +134,28 @@ module lane_deskew_tb;
       write_gray_before <= u_lane_buffer.lane_write_gray_q;
     end
 
+    // The core may jump the release pointer to 0 while the lane is in reset, because the lane
+    // side's synchronizer of it is then held. The reset is sampled at the edge that made the change.
+    logic release_reset_before;
+
     always @(posedge clk) begin
-      if ($countones(u_lane_buffer.release_gray_q ^ release_gray_before) > 1 && rst_n) begin
+      if ($countones(u_lane_buffer.release_gray_q ^ release_gray_before) > 1 && rst_n && release_reset_before) begin
         fail($sformatf("lane %0d read pointer jumped", lane));
       end
       release_gray_before <= u_lane_buffer.release_gray_q;
+      release_reset_before <= lane_rst_n[lane];
+    end
+
+    // The release pointer must be 0 from the second lane edge of a reset to the first edge at
+    // which the lane side samples it again. The first edge is skipped because it can come before
+    // the core has seen the reset.
+    logic lane_reset_before;
+
+    always @(posedge lane_clk[lane]) begin
+      if (!lane_reset_before && u_lane_buffer.release_gray_q != '0) begin
+        fail($sformatf("lane %0d release pointer %b in reset", lane, u_lane_buffer.release_gray_q));
+      end
+      lane_reset_before <= lane_rst_n[lane];
     end
   end
 
