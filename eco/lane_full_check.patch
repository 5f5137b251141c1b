--- a/rtl/lane_buffer.sv
+++ b/rtl/lane_buffer.sv
@@ -67,9 +67,8 @@
 
   assign lane_fill = lane_write_pointer_q - from_gray(lane_release_gray);
 
-  // After a lane reset the read pointer seen here is stale until the core has rebased and its
-  // pointer has walked back. Full is therefore ignored until the synchronizer has settled for
-  // three lane cycles and the fill it shows has been below 16 once.
+  // The core holds its release pointer at 0 while this lane is in reset, so the fill is counted
+  // against this lane's own reset epoch once the settle bits have passed.
   assign lane_full = full_check_q && lane_fill == 6'd32;
 
   always_ff @(posedge lane_clk) begin
@@ -88,7 +87,7 @@
       overflow_armed_q     <= 1'b1;
     end else begin
       settle_q <= {settle_q[1:0], 1'b1};
-      if (settle_q[2] && lane_fill[5:4] == 2'b00) begin
+      if (settle_q[2]) begin
         full_check_q <= 1'b1;
       end
 
@@ -206,11 +205,16 @@
   end
 
   // The pointer sent to the lane walks one step a cycle towards the read pointer, so a flush or
-  // a rebase never changes more than one bit of the Gray code at a time.
+  // a rebase never changes more than one bit of the Gray code at a time. While the lane is in
+  // reset it is held at 0 instead. That jump is made while the lane's synchronizer of it is held
+  // in the same reset, and it gives the lane a pointer of its own epoch after the reset.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_pointer_q <= '0;
       release_gray_q    <= '0;
+    end else if (!lane_ready) begin
+      release_pointer_q <= '0;
+      release_gray_q    <= '0;
     end else if (release_pointer_q != read_pointer_q) begin
       release_pointer_q <= release_pointer_q + 6'd1;
       release_gray_q    <= to_gray(release_pointer_q + 6'd1);
