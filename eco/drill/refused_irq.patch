--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -68,15 +68,32 @@
     .data_out (core_ready)
   );
 
+  logic        irq_sync;
+  logic        refused_q;
+
   synchronizer #(
     .WIDTH (1)
   ) u_irq_sync (
     .clk      (pclk),
     .rst_n    (presetn),
     .data_in  (irq_core),
-    .data_out (irq)
+    .data_out (irq_sync)
   );
 
+  // An access refused because the core is in reset raises irq until an
+  // access completes without error.
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      refused_q <= 1'b0;
+    end else if (state_q == REFUSE) begin
+      refused_q <= 1'b1;
+    end else if (state_q == COMPLETE && !pslverr) begin
+      refused_q <= 1'b0;
+    end
+  end
+
+  assign irq = irq_sync | refused_q;
+
   // held request and data take no reset, so a reset on one side never
   // changes what the other side is about to sample
   always_ff @(posedge pclk) begin
