--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -8,6 +8,7 @@
   input  logic             fire_first,
   input  logic [8:0]       fire_slot,
   input  logic             window_running,
+  input  logic             start_pending,
 
   input  logic [3:0]       head_valid,
   input  logic [3:0][24:0] head_data,
@@ -90,6 +91,8 @@
 
   logic [8:0]       tag_slot_q;
   logic             tag_first_q;
+  logic [7:0]       grid_count_q;
+  logic             fresh_q;
   logic [1:0]       firings_q;
   logic             chain_q;
   logic             chain_fired_q;
@@ -329,7 +332,28 @@
     end
   end
 
-  // slot tags
+  // set boundaries of the firings
+  logic boundary;
+
+  assign boundary = fire_first && fire_slot != tag_slot_q || grid_count_q <= 8'd1 || fresh_q;
+
+  // grid_count_q counts down the firings to the next boundary, and a slot that
+  // follows itself carries it into its next pass; fresh_q marks a sequencer
+  // start whose first firing has not come yet
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      grid_count_q <= '0;
+      fresh_q      <= 1'b0;
+    end else begin
+      if (fire_event) begin
+        grid_count_q <= boundary ? avg_count : grid_count_q - 8'd1;
+      end
+      fresh_q <= start_pending || fresh_q && !fire_event;
+    end
+  end
+
+  // slot tags; tag_first_q keeps its name from release 2.1 and now marks a
+  // firing at a set boundary
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_slot_q  <= '0;
@@ -338,15 +362,19 @@
     end else begin
       if (fire_event) begin
         tag_slot_q  <= fire_slot;
-        tag_first_q <= fire_first;
+        tag_first_q <= boundary;
       end
 
-      // the firing of a receive window that runs at the run start counts
-      // twice, so that its frame is never taken as one without firing
+      // The firing of a receive window that runs at the run start counts
+      // twice, so that its frame is never taken as one without firing. The
+      // first firing after a sequencer start counts twice as well, so that its
+      // frame never continues a set from before the stop.
       if (run_start) begin
         firings_q <= window_running ? 2'd2 : 2'd0;
       end else if (frame_start) begin
-        firings_q <= {1'b0, fire_event};
+        firings_q <= {fire_event && fresh_q, fire_event && !fresh_q};
+      end else if (fire_event && fresh_q) begin
+        firings_q <= 2'd2;
       end else if (fire_event && firings_q != 2'd2) begin
         firings_q <= firings_q + 2'd1;
       end
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -20,6 +20,7 @@
   output logic        fire_event,
   output logic        fire_first,
   output logic        window_running,
+  output logic        start_pending,
   output logic        missed_trigger_event,
   input  logic        host_req,
   input  logic        host_write,
@@ -494,6 +495,7 @@
   end
 
   assign seq_active = state_q != IDLE;
+  assign start_pending = start_pending_q;
   assign window_running = state_q == WINDOW;
 
 endmodule
--- a/rtl/abraxas_acq.sv
+++ b/rtl/abraxas_acq.sv
@@ -187,6 +187,7 @@
   logic             fire_event;
   logic             fire_first;
   logic             window_running;
+  logic             start_pending;
   logic [8:0]       seq_slot;
 
   deskew u_deskew (
@@ -198,6 +199,7 @@
     .fire_first         (fire_first),
     .fire_slot          (seq_slot),
     .window_running     (window_running),
+    .start_pending      (start_pending),
     .head_valid         (head_valid),
     .head_data          (head_data),
     .pop                (head_pop),
@@ -431,6 +433,7 @@
     .fire_event           (fire_event),
     .fire_first           (fire_first),
     .window_running       (window_running),
+    .start_pending        (start_pending),
     .missed_trigger_event (missed_trigger_event),
     .host_req             (table_host_req),
     .host_write           (table_host_write),
