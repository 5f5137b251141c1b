--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -98,7 +98,13 @@
   // a host read lands in the read-data registers that hold the slot, which
   // the sequencer then reads again behind it. No host read starts in the
   // cycle after a slot read, so every slot read gets one arming check
-  assign seq_read = (state_q == CHECK) & ~read1_seq_q & ~read2_seq_q & (~slot_valid_q | read1_host_q | read2_host_q);
+  // a host write to the slot under check is done in the cycle after its grant
+  // and reaches the macros at the end of it, so the slot is marked invalid and
+  // read again from there, even with a slot read in flight
+  logic wrote_slot;
+
+  assign wrote_slot = host_done & host_write_q & (host_addr_q[10:2] == slot_q);
+  assign seq_read = (state_q == CHECK) & ~read1_seq_q & ~read2_seq_q & (~slot_valid_q | read1_host_q | read2_host_q | wrote_slot);
   assign host_grant = host_pending_q & ~seq_read & ~(read1_seq_q & ~host_write_q);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -165,6 +171,8 @@
       slot_valid_q <= 1'b0;
     end else if (state_q != CHECK) begin
       slot_valid_q <= 1'b0;
+    end else if (wrote_slot) begin
+      slot_valid_q <= 1'b0;
     end else if (read2_seq_q) begin
       slot_valid_q <= 1'b1;
     end else if (read2_host_q) begin
