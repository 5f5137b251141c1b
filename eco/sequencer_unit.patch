--- a/tests/unit/sequencer_tb.sv
+++ b/tests/unit/sequencer_tb.sv
@@ -65,6 +65,11 @@ module sequencer_tb;
 
   // host port
   int host_busy = 0;
+  logic access_write = 1'b0;
+  int access_slot = 0;
+  int access_word = 0;
+  logic [31:0] access_data = '0;
+  int done_edge = -1;
 
   task automatic host_access(input logic write, input int slot, input int word, input logic [31:0] data,
                              output logic [31:0] rdata);
@@ -76,6 +81,10 @@ module sequencer_tb;
     host_write = write;
     host_addr = {9'(slot), 2'(word)};
     host_wdata = data;
+    access_write = write;
+    access_slot = slot;
+    access_word = word;
+    access_data = data;
     if (write) table_model[slot][32*word +: 32] = data;
     @(posedge clk);
     #1;
@@ -90,6 +99,7 @@ module sequencer_tb;
         break;
       end
     end
+    done_edge = edge_count;
     rdata = host_rdata;
     if (!write && rdata !== table_model[slot][32*word +: 32])
       fail($sformatf("table read slot %0d word %0d gave %h, expected %h", slot, word, rdata, table_model[slot][32*word +: 32]));
@@ -130,16 +140,41 @@ module sequencer_tb;
   int expected_slot = -1;
   bit exact_window = 1'b0;
 
+  // contents that an arming must show, which take a write from the second
+  // edge after its host_done, because an arming in the grant cycle or the
+  // next still uses the slot read before the write
+  logic [127:0] arm_model [512];
+  logic [127:0] armed_value;
+  typedef struct {
+    int slot;
+    int word;
+    logic [31:0] data;
+    int edge_done;
+  } table_write_t;
+  table_write_t writes_done [$];
+  int arm_edge = -1;
+  int arm_latency = -1;
+  int grant_edge = -1;
+  int reread_edge = -1;
+
   always @(posedge clk) begin
     #0.5;
     if (!rst_n) begin
       foreach (rep_model[e]) rep_model[e] = 0;
       foreach (xt_model[e]) xt_model[e] = 0;
     end else begin
+      while (writes_done.size() > 0 && edge_count >= writes_done[0].edge_done + 2) begin
+        arm_model[writes_done[0].slot][32*writes_done[0].word +: 32] = writes_done[0].data;
+        void'(writes_done.pop_front());
+      end
+      if (dut.host_grant) grant_edge = edge_count;
+
       // arm checks use the counters after the previous edge
       if (tx_armed && !armed_before) begin
         logic [127:0] slot;
-        slot = table_model[seq_slot];
+        slot = arm_model[seq_slot];
+        armed_value = slot;
+        arm_edge = edge_count;
         arm_count++;
         armed_slots.push_back(int'(seq_slot));
         if (!slot_clear(slot)) fail($sformatf("slot %0d armed with a hold-off running", seq_slot));
@@ -154,16 +189,23 @@ module sequencer_tb;
         if (exact_window && last_fire_edge > 0 && edge_count - last_fire_edge != window_at_fire + 6)
           fail($sformatf("armed %0d cycles after the firing, expected %0d", edge_count - last_fire_edge, window_at_fire + 6));
         if (expected_slot >= 0 && int'(seq_slot) != expected_slot) fail($sformatf("armed slot %0d, expected %0d", seq_slot, expected_slot));
+        // after a miss the model fires what was armed, so that the hold-off
+        // checks do not report the same miss again
+        if (!outputs_match(slot)) armed_value = armed_outputs(slot);
+        // a host access that makes the slot be read again counts from its host_done
+        if (permitted_edge >= 0 && reread_edge > permitted_edge) permitted_edge = reread_edge;
+        arm_latency = (permitted_edge >= 0) ? edge_count - permitted_edge : -1;
         if (permitted_edge >= 0 && edge_count - permitted_edge > latency_max) latency_max = edge_count - permitted_edge;
         if (permitted_edge >= 0 && edge_count - permitted_edge > 6) $display("late arm of slot %0d at edge %0d, permitted at %0d", seq_slot, edge_count, permitted_edge);
         permitted_edge = -1;
+        reread_edge = -1;
       end
       armed_before = tx_armed;
 
       // counters after this edge
       if (tx_fire != 16'd0) begin
         logic [127:0] slot;
-        slot = table_model[seq_slot];
+        slot = armed_value;
         last_fire_edge = edge_count;
         window_at_fire = int'(rx_window);
         fire_count++;
@@ -181,7 +223,7 @@ module sequencer_tb;
           if (near) xt_model[e] = int'(xt_holdoff);
           else if (xt_model[e] > 0) xt_model[e]--;
         end
-        if (tx_fire !== table_model[seq_slot][111:96]) fail("tx_fire differs from the slot enables");
+        if (tx_fire !== armed_value[111:96]) fail("tx_fire differs from the slot enables");
       end else begin
         for (int e = 0; e < 128; e++) begin
           if (rep_model[e] > 0) rep_model[e]--;
@@ -189,6 +231,7 @@ module sequencer_tb;
         end
       end
       if (missed_trigger_event) missed_count++;
+      if (host_done && access_write) writes_done.push_back('{access_slot, access_word, access_data, edge_count});
 
       // the busy flags are the counters' nonzero state, cycle by cycle
       for (int e = 0; e < 128; e++) begin
@@ -270,6 +313,89 @@ module sequencer_tb;
     end
   endtask
 
+  function automatic bit outputs_match(input logic [127:0] slot);
+    if (tx_delay !== slot[95:0] || tx_mux_en !== slot[111:96]) return 1'b0;
+    for (int p = 0; p < 16; p++) begin
+      if (tx_mux_sel[3*p +: 3] !== element_of(slot, p) / 16) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // slot contents that give the armed outputs, with the aperture found from the selects
+  function automatic logic [127:0] armed_outputs(input logic [127:0] slot);
+    logic [127:0] v;
+    v = slot;
+    v[95:0] = tx_delay;
+    v[111:96] = tx_mux_en;
+    for (int a = 0; a < 128; a++) begin
+      v[118:112] = 7'(a);
+      if (outputs_match(v)) return v;
+    end
+    return slot;
+  endfunction
+
+  // host accesses timed from the slot read of an arming check
+  int timed_count = 0;
+  int grant_arms = 0;
+
+  // the slot is armed on entry and fired, and the first access is requested
+  // for a grant offset cycles after the slot read that follows the window
+  task automatic timed_access(input logic write, input int slot, input int first_word, input int word_count,
+                              input int offset, input logic [127:0] value);
+    logic [127:0] previous;
+    logic [31:0] rdata;
+    int read_edge;
+    int first_grant;
+    int wait_cycles;
+    bit fired;
+    string name;
+
+    name = $sformatf("%s of slot %0d words %0d to %0d from r+%0d", write ? "write" : "read", slot, first_word,
+                     first_word + word_count - 1, offset);
+    previous = table_model[expected_slot];
+    trigger(fired);
+    if (!fired) fail({name, ": armed slot did not fire"});
+    track_permitted(expected_slot);
+
+    // slot read after the window
+    wait_cycles = 0;
+    do begin
+      @(posedge clk);
+      #0.6;
+      wait_cycles++;
+    end while (!dut.seq_read && wait_cycles < 70000);
+    if (!dut.seq_read) fail({name, ": no slot read after the window"});
+    read_edge = edge_count;
+
+    if (offset > 1) begin
+      repeat (offset - 1) @(posedge clk);
+      #0.6;
+    end
+    for (int w = first_word; w < first_word + word_count; w++) begin
+      host_access(write, slot, w, write ? value[32*w +: 32] : 32'd0, rdata);
+      if (w == first_word) first_grant = grant_edge;
+    end
+    if (write && first_grant != read_edge + offset)
+      fail($sformatf("%s: granted at r+%0d", name, first_grant - read_edge));
+    if (!tx_armed && write && slot == expected_slot) reread_edge = done_edge;
+    timed_count++;
+
+    // an arming up to the cycle after the last grant shows the contents before it
+    wait_armed(70000);
+    if (write && slot == expected_slot && arm_edge <= done_edge + 1) begin
+      if (arm_edge >= done_edge) grant_arms++;
+      if (word_count == 1 && !outputs_match(previous)) fail({name, ": armed before the write took effect with other contents than before"});
+      trigger(fired);
+      if (!fired) fail({name, ": armed slot did not fire"});
+      track_permitted(expected_slot);
+      wait_armed(70000);
+    end
+    if (!outputs_match(table_model[expected_slot]))
+      fail($sformatf("%s: armed at edge %0d after host_done at edge %0d with other contents than the table", name,
+                     arm_edge, done_edge));
+    if (arm_latency > 6) fail($sformatf("%s: armed %0d cycles after it was permitted", name, arm_latency));
+  endtask
+
   // host traffic during the run, reads anywhere and writes to spare slots
   bit traffic_on = 1'b0;
   int traffic_count = 0;
@@ -307,6 +433,7 @@ module sequencer_tb;
 
     // table contents and read back
     for (int s = 0; s < 512; s++) table_model[s] = 'x;
+    for (int s = 0; s < 512; s++) arm_model[s] = 'x;
     for (int s = 0; s < 6; s++) write_slot(s, slot_value(apertures[s], 16'($urandom), 1));
     write_slot(6, slot_value(0, 16'h0001, 1));
     write_slot(7, slot_value(0, 16'h0001, 1));
@@ -509,11 +636,9 @@ module sequencer_tb;
       expected_slot = 5;
       wait_armed(100);
       for (int w = 0; w < 4; w++) host_access(1'b1, 5, w, new_slot[32*w +: 32], rdata);
-      table_model[5] = old_slot;
       repeat (3) @(posedge clk);
       if (tx_delay !== old_slot[95:0] || tx_mux_en !== old_slot[111:96]) fail("armed outputs changed by a host write");
       trigger(fired);
-      table_model[5] = new_slot;
       wait_armed(100);
       if (tx_delay !== new_slot[95:0] || tx_mux_en !== new_slot[111:96]) fail("new contents not taken at the next reading");
     end
@@ -554,6 +679,57 @@ module sequencer_tb;
     seq_run = 1'b0;
 
     repeat (10) @(posedge clk);
+
+    // writes to the slot under check from r+1 to r+3, and to another slot
+    rep_holdoff = 16'd0;
+    xt_holdoff = 16'd0;
+    xt_distance = 4'd0;
+    rx_window = 16'd20;
+    write_slot(30, slot_value(0, 16'h0001, 1));
+    write_slot(31, slot_value(64, 16'h8001, 1));
+    start_slot = 9'd30;
+    end_slot = 9'd30;
+    seq_loop = 1'b1;
+    expected_slot = 30;
+    seq_run = 1'b1;
+    wait_armed(100);
+    for (int offset = 1; offset <= 3; offset++) begin
+      for (int w = 0; w < 4; w++) begin
+        timed_access(1'b1, 30, w, 1, offset, slot_value($urandom_range(0, 127), 16'($urandom) | 16'h0001, 1));
+        timed_access(1'b1, 31, w, 1, offset, slot_value($urandom_range(0, 127), 16'($urandom), 1));
+      end
+      timed_access(1'b1, 30, 0, 4, offset, slot_value($urandom_range(0, 127), 16'($urandom) | 16'h0001, 1));
+    end
+
+    // reads of the slot under check and of another slot
+    for (int offset = 1; offset <= 3; offset++) begin
+      for (int w = 0; w < 4; w++) begin
+        timed_access(1'b0, 30, w, 1, offset, '0);
+        timed_access(1'b0, 31, w, 1, offset, '0);
+      end
+    end
+
+    // the same while the repetition hold-off of element 0 runs, which every write keeps enabled
+    seq_run = 1'b0;
+    repeat (40) @(posedge clk);
+    rep_holdoff = 16'd60;
+    write_slot(30, slot_value(0, 16'h0001, 1));
+    seq_run = 1'b1;
+    wait_armed(100);
+    for (int offset = 1; offset <= 44; offset++) begin
+      timed_access(1'b1, 30, offset % 4, 1, offset, slot_value(0, 16'($urandom) | 16'h0001, 1));
+      timed_access(1'b1, 31, offset % 4, 1, offset, slot_value($urandom_range(0, 127), 16'($urandom), 1));
+      timed_access(1'b0, 30, offset % 4, 1, offset, '0);
+    end
+    timed_access(1'b1, 30, 0, 4, 1, slot_value(0, 16'($urandom) | 16'h0001, 1));
+    trigger(fired);
+    if (!fired) fail("armed slot did not fire");
+    seq_run = 1'b0;
+    seq_loop = 1'b0;
+    repeat (80) @(posedge clk);
+    if (seq_active || tx_armed) fail("not stopped after the timed accesses");
+
+    $display("timed host accesses %0d, armings in the grant cycle of a write to the slot or the next %0d", timed_count, grant_arms);
     $display("firings %0d, arms %0d, missed %0d, host accesses in traffic %0d, waits behind a slot read %0d, arm latency after permitted edge at most %0d",
              fire_count, arm_count, missed_count, traffic_count, collisions, latency_max);
     if (collisions == 0) fail("no host access met a sequencer read");
