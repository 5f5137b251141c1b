diff --git a/tb/abraxas_acq_tb.sv b/tb/abraxas_acq_tb.sv
index b3fa5cd..d3fea5d 100644
--- a/tb/abraxas_acq_tb.sv
+++ b/tb/abraxas_acq_tb.sv
@@ -48,6 +48,12 @@ module abraxas_acq_tb;
   // a slot must arm this many cycles after its hold-offs and window allow it
   localparam int ARM_LIMIT = 32;
 
+  // lane 1 words delivered after a core reset, which leave its release pointer
+  // two words before 0, and the lane cycles after a lane reset by which an
+  // unread lane must show its overflow
+  localparam int LANE_UNREAD_WORDS = 128;
+  localparam int LANE_OVERFLOW_BOUND = 48;
+
   // ports
   logic        core_clk = 0;
   logic        core_rst_n = 0;
@@ -671,10 +677,19 @@ module abraxas_acq_tb;
   int           frontend_shape = 0;
   int           frontend_firing = 0;
   int           fault_firing = -1;
+  bit           fault_lane_reset = 0;
+  bit           frontend_left_out [int];
+  int           frontend_latency_of [int];
 
   function automatic void frontend_answer(int slot, int repeat_index, realtime fire_time);
     frame_plan p;
     int latest;
+    int latency;
+    if (frontend_left_out.exists(frontend_firing)) begin
+      frontend_firing++;
+      return;
+    end
+    latency = frontend_latency_of.exists(frontend_firing) ? frontend_latency_of[frontend_firing] : frontend_latency;
     latest = 0;
     for (int l = 0; l < 4; l++) if (lane_skew[l] > latest) latest = lane_skew[l];
     if (frontend_shape == 2) p = echo_frame(slot, repeat_index, frontend_firing);
@@ -682,8 +697,14 @@ module abraxas_acq_tb;
     p.slot = slot;
     p.repeat_index = repeat_index;
     p.firing = frontend_firing;
-    p.start_time = fire_time + frontend_latency * core_period - latest * 25.0 - 12.5;
-    if (frontend_firing == fault_firing) begin
+    p.start_time = fire_time + latency * core_period - latest * 25.0 - 12.5;
+    if (frontend_firing == fault_firing && fault_lane_reset) begin
+      p.event_lane = 2;
+      p.event_word = 120;
+      p.reset_lane = 2;
+      p.taken = 0;
+      p.restarts = 1;
+    end else if (frontend_firing == fault_firing) begin
       p.extra_marker_lane = 3;
       p.extra_marker_word = 60;
       p.taken = 0;
@@ -1475,6 +1496,7 @@ module abraxas_acq_tb;
     send_frames(12, 0);
     stop_run(1);
     if (run_records != 6) fail($sformatf("%0d records of 6 at one sample per core cycle", run_records));
+    part_firing_80mhz();
   endtask
 
   // an APB write that presetn interrupts, then an access in the first cycle after presetn ends
@@ -1834,6 +1856,59 @@ module abraxas_acq_tb;
     stop_run(1);
   endtask
 
+  // lane_rst_n1 alone while lane 1's release pointer stands from two words
+  // before 0 to five past it, where its walk back after the reset is longest.
+  // Lane 1 sends only markers and acquisition starts just before the reset,
+  // so the lane is read only at each timeout and must report an overflow.
+  task automatic sweep_lane_reset_overflow(int steps, real period);
+    bit [31:0] data;
+    string what;
+
+    wait_lanes_idle();
+    run_open = 0;
+    marker_lane = 1;
+    for (int k = 0; k < steps; k++) begin
+      what = $sformatf("lane 1 unread after lane_rst_n1 at %0.0f MHz, step %0d", 1000.0 / period, k);
+
+      // lane 1 is read as it arrives while acquisition is stopped
+      core_rst_n = 0;
+      core_period = period;
+      #(100.0);
+      core_rst_n = 1;
+
+      // The write completes before the lane reset asserts, so lane 1 is
+      // already held when its read side rebases after the reset.
+      repeat (LANE_UNREAD_WORDS + k) @(posedge lane_clk[1]);
+      apb_write(CTRL, 32'h1);
+      @(posedge lane_clk[1]);
+      #(k * 25.0 / steps);
+      lane_reset_pulse(1, lane_reset_ns);
+
+      repeat (LANE_OVERFLOW_BOUND) @(posedge lane_clk[1]);
+      apb_read(OVERFLOWS, data);
+      if (data[15:0] == 0)
+        fail($sformatf("%s: no overflow counted %0d lane cycles after the release", what, LANE_OVERFLOW_BOUND));
+      check_status(ST_OVERFLOW, 1, what);
+      apb_write(CTRL, 32'h0);
+    end
+    marker_lane = -1;
+  endtask
+
+  // after a lane sweep, frames at the same core clock must give their records;
+  // avg_count is 2, because at 80 MHz the compression of a set outlasts the
+  // next frame
+  task automatic frames_after_sweep();
+    acq_settings_t c;
+    wait_lanes_idle();
+    repeat (8) @(posedge lane_clk[1]);
+    program_coefs();
+    c = make_settings(2, 3);
+    start_run(c, 0, 0);
+    send_frames(4, 0);
+    stop_run(1);
+    if (run_records != 2) fail($sformatf("%0d records of 2 after the lane reset sweep", run_records));
+  endtask
+
   task automatic test_reset_lengths();
     acq_settings_t c;
     frame_plan p;
@@ -1849,6 +1924,7 @@ module abraxas_acq_tb;
     #(start_ns);
     power_on_reset(100.0, 100.0, 100.0);
     read_id();
+    check_reset_values("after power-up from a random state");
     basic_setup(1);
     lane_skew = '{random.range(0, 8), random.range(0, 8), random.range(0, 8), random.range(0, 8)};
     c = make_settings(1, 3);
@@ -1920,6 +1996,12 @@ module abraxas_acq_tb;
     sweep_lane_reset(12, 1);
     sweep_core_reset(8);
     sweep_core_reset_overflow(8);
+
+    // the same with lane_rst_n1 in place of core_rst_n, at 80 and at 128 MHz
+    sweep_lane_reset_overflow(8, 12.5);
+    frames_after_sweep();
+    sweep_lane_reset_overflow(8, 7.8125);
+    frames_after_sweep();
   endtask
 
   // a frame whose lane l runs at 50 MHz from word 40 on, long enough to overflow
@@ -2266,6 +2348,162 @@ module abraxas_acq_tb;
     stop_run(1);
     expect_model("acq_run set in the window of a later firing", '{0}, 3, 0);
     check_sequencer_counts("slot mixing");
+    part_acq_run_stop();
+  endtask
+
+  // slots 0 and 1 at a repeat count of 4 in a loop, each firing answered 100
+  // cycles after it
+  task automatic slot_pair_setup(int window, int holdoff);
+    apb_write(CTRL, 32'h0);
+    wait_status_clear(1, 20);
+    write_slot(0, random_slot(8, 4));
+    write_slot(1, random_slot(72, 4));
+    frontend_latency = 100;
+    frontend_shape = 2;
+    apb_write(RX_WINDOW, window);
+    apb_write(REP_HOLDOFF, holdoff);
+    apb_write(XT_HOLDOFF, 200);
+    apb_write(XT_DISTANCE, 2);
+    apb_write(SLOTS, {7'd0, 9'd1, 7'd0, 9'd0});
+    lane_skew = '{0, 2, 5, 3};
+  endtask
+
+  // acq_run cleared in the last frame of slot 1's set: the set completes and
+  // is written, and the frames of the two firings after it are not taken
+  task automatic part_acq_run_stop();
+    acq_settings_t c;
+    int last;
+    slot_pair_setup(300, 400);
+    c = make_settings(4, 3);
+    start_run(c, 0, 0);
+    frontend_on = 1;
+    frontend_firing = 0;
+    apb_write(CTRL, 32'h7);
+    fire_periodic(8, 830);
+    last = plans.size() - 1;
+    while (plans[last].lanes_started < 4) wait_cycles(10);
+    wait_cycles(100);
+    apb_write(CTRL, 32'h6);
+    check_status(0, 1, "acq_active in the last frame of a set after acq_run fell");
+    fire_periodic(2, 830);
+    apb_write(CTRL, 32'h0);
+    wait_status_clear(1, 20);
+    frontend_on = 0;
+    stop_run(1);
+    expect_model("acq_run cleared in the last frame of a set", '{0, 1}, 0, 0);
+    if (run_records != 2) fail($sformatf("%0d records of 2 with acq_run cleared in a set's last frame", run_records));
+    check_sequencer_counts("acq_run stop");
+  endtask
+
+  // slot 0 written while armed for its second firing and in the receive
+  // window of its third, then only its delays while it waits for its
+  // hold-off in the next pass: each arming must take the contents written
+  // before it, and each pass still forms one set of slot 0
+  task automatic part_slot_writes();
+    acq_settings_t c;
+    bit [127:0] slot;
+    slot_pair_setup(300, 600);
+    c = make_settings(4, 3);
+    start_run(c, 0, 0);
+    frontend_on = 1;
+    frontend_firing = 0;
+    apb_write(CTRL, 32'h7);
+    fire_periodic(1, 830);
+    wait_armed(2000);
+    write_slot(0, random_slot(40, 4));
+    if (!tx_armed || firings_model != 1) fail("bench: slot 0 not held armed through its write");
+    fire_periodic(2, 830);
+    write_slot(0, random_slot(100, 4));
+    if (cycle + 10 > window_end) fail("bench: slot 0 written after the receive window ended");
+    fire_periodic(6, 830);
+
+    // the arming check has read the slot by 20 cycles after the window
+    wait_cycles(int'(window_end - cycle) + 20);
+    slot = table_copy[0];
+    slot[95:0] = {random.next(), random.next(), random.next()};
+    for (int i = 0; i < 3; i++) apb_write(TABLE + 14'(4 * i), slot[32 * i +: 32]);
+    if (tx_armed || cycle + 10 > holdoff.earliest_arm(slot))
+      fail("bench: delays of slot 0 not written while it waits for its hold-off");
+    fire_periodic(7, 830);
+    apb_write(CTRL, 32'h1);
+    wait_status_clear(1, 20);
+    frontend_on = 0;
+    stop_run(1);
+    expect_model("slot 0 written during its passes", '{0, 1, 0, 1}, 0, 0);
+    check_sequencer_counts("slot writes");
+  endtask
+
+  // the first part of slot_mixing with the core at 80 MHz; a lane reset
+  // stands in for the stray marker, because at 80 MHz the 64 cycles that a
+  // held marker waits are 32 lane words and overflow its lane as well
+  task automatic part_firing_80mhz();
+    acq_settings_t c;
+    slot_pair_setup(200, 400);
+    c = make_settings(4, 3);
+    start_run(c, 0, 0);
+    slot_sets = 1;
+    frontend_on = 1;
+    frontend_firing = 0;
+    fault_firing = 10;
+    fault_lane_reset = 1;
+    apb_write(CTRL, 32'h7);
+    fire_periodic(20, 540);
+    apb_write(CTRL, 32'h1);
+    wait_status_clear(1, 20);
+    stop_run(1);
+    slot_sets = 0;
+    expect_model("lane reset in mid-pass at 80 MHz", '{0, 1, 1, 0}, 1, 0);
+    if (one_slot_sets != 4) fail($sformatf("%0d of 4 records matched to one slot's frames at 80 MHz", one_slot_sets));
+
+    // acq_run set 20 cycles into the receive window of slot 1's first firing
+    fault_firing = -1;
+    apb_write(CTRL, 32'h0);
+    c = make_settings(4, 3);
+    prepare_run(c, 0, 0);
+    apb_write(CTRL, 32'h6);
+    fire_periodic(5, 540);
+    wait_cycles(20);
+    apb_write(CTRL, 32'h7);
+    fire_periodic(7, 540);
+    apb_write(CTRL, 32'h1);
+    wait_status_clear(1, 20);
+    frontend_on = 0;
+    stop_run(1);
+    expect_model("acq_run set in the window of a first firing at 80 MHz", '{1, 0}, 0, 0);
+    check_sequencer_counts("firing at 80 MHz");
+  endtask
+
+  // the front end leaves out the frames of firings 5 and 13, and answers the
+  // next firing 20 and 250 cycles after it instead of 100, so that frames
+  // with two firings lie far outside the latency of the others
+  task automatic part_double_firing();
+    acq_settings_t c;
+    bit [31:0] data;
+    slot_pair_setup(320, 400);
+    frontend_left_out[5] = 1;
+    frontend_latency_of[6] = 20;
+    frontend_left_out[13] = 1;
+    frontend_latency_of[14] = 250;
+    c = make_settings(4, 3);
+    start_run(c, 0, 0);
+    frontend_on = 1;
+    frontend_firing = 0;
+    apb_write(CTRL, 32'h7);
+    fire_periodic(15, 830);
+    fire_periodic(1, 1100);
+    fire_periodic(4, 830);
+    apb_write(CTRL, 32'h1);
+    wait_status_clear(1, 20);
+    frontend_on = 0;
+    apb_read(FIRE_LATENCY, data);
+    $display("FIRE_LATENCY %0d to %0d cycles, frames with one firing at %0d", data[15:0], data[31:16], frontend_latency);
+    if (data[15:0] < frontend_latency - 8 || data[31:16] > frontend_latency + 64)
+      fail($sformatf("FIRE_LATENCY %0d to %0d takes a frame with two firings (latency 20 or 250)", data[15:0],
+                     data[31:16]));
+    stop_run(1);
+    expect_model("frames of firings 5 and 13 left out", '{0, 0, 0}, 4, 2);
+    frontend_left_out.delete();
+    frontend_latency_of.delete();
   endtask
 
   // DR-01 and DR-06: the front end answers each firing long after it, with
@@ -2301,6 +2539,7 @@ module abraxas_acq_tb;
     wait_status_clear(1, 50);
     stop_run(1);
     if (run_records != 6) fail($sformatf("%0d records of 6", run_records));
+    part_double_firing();
   endtask
 
   task automatic test_decimation();
@@ -2713,6 +2952,10 @@ module abraxas_acq_tb;
     core_rst_n = 1;
     repeat (6) @(posedge pclk);
     check_reset_values("after core_rst_n");
+
+    // slot writes during a pass, with frames answering the firings
+    basic_setup(0);
+    part_slot_writes();
   endtask
 
   task automatic test_test_mode();
@@ -2868,7 +3111,7 @@ module abraxas_acq_tb;
       "workload": watchdog_us = 400.0;
       "capacity": begin
         core_period = 12.5;
-        watchdog_us = 300.0;
+        watchdog_us = 900.0;
       end
       "sequencer": watchdog_us = 3500.0;
       "reset_lengths": watchdog_us = 2000.0;
