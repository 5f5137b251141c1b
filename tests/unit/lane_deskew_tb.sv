`timescale 1ns / 1fs

module lane_deskew_tb;

  localparam int GAP = 1;
  localparam int PERIOD = 256 + GAP;
  localparam int AVG = 2;

  // lane clocks 25 ns within 200 ppm, own phases
  localparam real LANE_HALF [4] = '{12.5025, 12.498125, 12.501, 12.4975};
  localparam real LANE_PHASE [4] = '{0.0, 7.3, 13.1, 19.9};
  localparam int SKEW [4] = '{0, 5, 16, 9};

  logic       clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_port_n = '1;
  logic       rst_n;
  logic [3:0] lane_rst_n;

  always #3.90625 clk = ~clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      #(LANE_PHASE[lane] + $urandom_range(0, 5000) / 1000.0);
      forever #(LANE_HALF[lane]) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (core_rst_n),
    .test_mode  (1'b0),
    .test_rst_n (core_rst_n),
    .rst_n      (rst_n)
  );

  // lane streams
  logic [3:0][24:0] lane_data;
  int               lane_cycle [4];
  int               drop_marker_frame [4] = '{-1, 7, -1, -1};
  int               inner_marker_frame [4] = '{-1, -1, 10, -1};

  for (genvar lane = 0; lane < 4; lane++) begin : g_stream
    reset_sync u_lane_reset (
      .clk        (lane_clk[lane]),
      .arst_n     (lane_rst_port_n[lane] & core_rst_n),
      .test_mode  (1'b0),
      .test_rst_n (core_rst_n),
      .rst_n      (lane_rst_n[lane])
    );

    initial lane_cycle[lane] = 0;

    always @(posedge lane_clk[lane]) begin
      int position;
      int frame;
      int word;
      logic [11:0] first;
      logic [11:0] second;
      logic        marker;
      lane_cycle[lane] <= lane_cycle[lane] + 1;
      position = lane_cycle[lane] - 20 - SKEW[lane];
      frame = position / PERIOD;
      word = position % PERIOD;
      if (position < 0 || word >= 256) begin
        lane_data[lane] <= #2 {1'b0, 24'($urandom)};
      end else begin
        first = {3'(frame), 7'(word / 2), word[0], 1'b0};
        second = {3'(frame), 7'(word / 2), word[0], 1'b1};
        marker = (word == 0 && frame != drop_marker_frame[lane]) || (word == 100 && frame == inner_marker_frame[lane]);
        lane_data[lane] <= #2 {marker, second, first};
      end
    end
  end

  // devices under test
  logic             acq_run = 1'b0;
  logic             gain_preloaded = 1'b1;
  logic             gain_stall = 1'b0;
  logic             gain_ready;
  logic             compression_busy = 1'b0;
  logic             compression_blocked = 1'b0;
  logic             compress_busy;
  logic [3:0]       head_valid;
  logic [3:0][24:0] head_data;
  logic [3:0]       pop;
  logic [3:0]       overflow_event;
  logic [3:0]       rebase_event;
  logic             step_valid;
  logic [1:0]       step_channel;
  logic [6:0]       step_index;
  logic             step_frame_first;
  logic             step_set_first;
  logic             step_set_last;
  logic             step_buffer;
  logic [3:0][11:0] step_sample;
  logic             claim;
  logic             claim_buffer;
  logic [31:0]      set_number;
  logic [15:0]      restarts;
  logic [15:0]      dropped_sets;
  logic [15:0]      overflows;
  logic [15:0]      marker_errors;
  logic [15:0]      not_ready_max;
  logic             acq_active;
  logic             restart_event;
  logic             drop_event;
  logic             marker_error_event;
  logic             overflow_any_event;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_buffer u_lane_buffer (
      .lane_clk       (lane_clk[lane]),
      .lane_rst_n     (lane_rst_n[lane]),
      .lane_data      (lane_data[lane]),
      .clk            (clk),
      .rst_n          (rst_n),
      .head_valid     (head_valid[lane]),
      .head_data      (head_data[lane]),
      .pop            (pop[lane]),
      .overflow_event (overflow_event[lane]),
      .rebase_event   (rebase_event[lane]),
      .scan_en        (1'b0)
    );

    // Gray pointers change one bit at a time
    logic [5:0] write_gray_before;
    logic [5:0] release_gray_before;

    always @(posedge lane_clk[lane]) begin
      if ($countones(u_lane_buffer.lane_write_gray_q ^ write_gray_before) > 1 && lane_rst_n[lane]) begin
        fail($sformatf("lane %0d write pointer jumped", lane));
      end
      write_gray_before <= u_lane_buffer.lane_write_gray_q;
    end

    // The core may jump the release pointer to 0 while the lane is in reset, because the lane
    // side's synchronizer of it is then held. The reset is sampled at the edge that made the change.
    logic release_reset_before;

    always @(posedge clk) begin
      if ($countones(u_lane_buffer.release_gray_q ^ release_gray_before) > 1 && rst_n && release_reset_before) begin
        fail($sformatf("lane %0d read pointer jumped", lane));
      end
      release_gray_before <= u_lane_buffer.release_gray_q;
      release_reset_before <= lane_rst_n[lane];
    end

    // The release pointer must be 0 from the second lane edge of a reset to the first edge at
    // which the lane side samples it again. The first edge is skipped because it can come before
    // the core has seen the reset.
    logic lane_reset_before;

    always @(posedge lane_clk[lane]) begin
      if (!lane_reset_before && u_lane_buffer.release_gray_q != '0) begin
        fail($sformatf("lane %0d release pointer %b in reset", lane, u_lane_buffer.release_gray_q));
      end
      lane_reset_before <= lane_rst_n[lane];
    end
  end

  deskew u_deskew (
    .clk                (clk),
    .rst_n              (rst_n),
    .acq_run            (acq_run),
    .avg_count          (8'(AVG)),
    .fire_event         (1'b0),
    .fire_first         (1'b0),
    .fire_slot          (9'd0),
    .window_running     (1'b0),
    .start_pending      (1'b0),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .pop                (pop),
    .overflow_event     (overflow_event),
    .rebase_event       (rebase_event),
    .gain_ready         (gain_ready),
    .step_valid         (step_valid),
    .step_channel       (step_channel),
    .step_index         (step_index),
    .step_frame_first   (step_frame_first),
    .step_set_first     (step_set_first),
    .step_set_last      (step_set_last),
    .step_buffer        (step_buffer),
    .step_sample        (step_sample),
    .compress_busy      (compress_busy),
    .claim              (claim),
    .claim_buffer       (claim_buffer),
    .set_number         (set_number),
    .restarts           (restarts),
    .dropped_sets       (dropped_sets),
    .overflows          (overflows),
    .marker_errors      (marker_errors),
    .not_ready_max      (not_ready_max),
    .acq_active         (acq_active),
    .restart_event      (restart_event),
    .drop_event         (drop_event),
    .marker_error_event (marker_error_event),
    .overflow_any_event (overflow_any_event)
  );

  // checks
  int errors = 0;
  int frames_taken [$];
  int claims [$];
  int drops [$];
  int restart_count = 0;
  int rebase_count = 0;
  int timeout_count = 0;
  int overflow_pulses = 0;
  int frame_steps = 0;
  int frame_number = -1;
  int frames_in_set = 0;
  int expected_step = 0;
  logic expected_buffer = 1'b0;
  int set_count = 0;
  int hold_cycles = 0;
  int step_total = 0;
  logic busy_before = 1'b0;
  logic frame_broken = 1'b0;

  function automatic void fail(string message);
    $display("FAIL at %t: %s", $realtime, message);
    errors++;
  endfunction

  always @(posedge clk) if (rst_n) begin
    logic [3:0] marker;
    marker = head_valid & {head_data[3][24], head_data[2][24], head_data[1][24], head_data[0][24]};

    // marker held on some lanes but not all, while aligning
    if (acq_run && !u_deskew.frame_pop_q && |marker && !(&marker)) begin
      hold_cycles++;
    end else begin
      hold_cycles = 0;
    end
    if (hold_cycles == 64) begin
      timeout_count++;
      if (|(pop & marker) != 1'b1) fail("held markers not discarded after 64 cycles");
    end
    if (hold_cycles > 64) fail("marker held beyond 64 cycles");

    rebase_count += $countones(rebase_event);

    if (overflow_any_event) overflow_pulses++;

    if (restart_event) begin
      restart_count++;
      $display("restart at %t: timeouts %0d, overflows %0d, marker errors %0d", $realtime, timeout_count, overflows, marker_errors);
      frames_in_set = 0;
      if (frame_steps != 0) frame_broken = 1'b1;
    end

    if (step_valid) begin
      step_total++;
      if (step_frame_first) begin
        if (frame_steps != 0 && !frame_broken) fail("frame started before the previous one ended");
        frame_steps = 0;
        frame_broken = 1'b0;
        expected_step = 0;
        frame_number = step_sample[0][11:9];
        if (step_set_first != (frames_in_set == 0)) fail("set_first flag");
        if (step_set_last != (frames_in_set + 1 >= AVG)) fail("set_last flag");
        if (step_buffer != expected_buffer) fail("buffer select");
      end
      if ({step_index, step_channel} != 9'(expected_step)) begin
        fail($sformatf("step order: index %0d channel %0d, expected step %0d", step_index, step_channel, expected_step));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (step_sample[lane] != {3'(frame_number), step_index, step_channel}) begin
          fail($sformatf("lane %0d sample %h at index %0d channel %0d", lane, step_sample[lane], step_index, step_channel));
        end
      end
      expected_step++;
      frame_steps++;
      if (frame_steps == 512) begin
        frames_taken.push_back(frame_number);
        frame_steps = 0;
        if (step_set_last) begin
          if (claim == busy_before) fail("claim against compress_busy");
          if (drop_event != busy_before) fail("drop against compress_busy");
          if (claim) begin
            if (claim_buffer != expected_buffer) fail("claim buffer");
            claims.push_back(set_number);
            expected_buffer = !expected_buffer;
          end else begin
            drops.push_back(set_number);
          end
          if (set_number != 32'(set_count)) fail("set number");
          set_count++;
          frames_in_set = 0;
        end else begin
          frames_in_set++;
        end
      end
    end else if (claim || drop_event) begin
      fail("claim or drop without the last step");
    end
    busy_before = compress_busy;
  end

  // compression busy for 300 cycles after each claim
  assign compress_busy = compression_busy || compression_blocked;

  always @(posedge clk) begin
    if (claim) begin
      compression_busy <= 1'b1;
      repeat (300) @(posedge clk);
      compression_busy <= 1'b0;
    end
  end

  // gain preload after run start and each restart
  assign gain_ready = gain_preloaded && !gain_stall;

  always @(posedge clk) begin
    if (restart_event || (acq_run && !u_deskew.run_q)) begin
      gain_preloaded <= 1'b0;
      repeat (20) @(posedge clk);
      gain_preloaded <= 1'b1;
    end
  end

  task automatic wait_word(input int lane, input int frame, input int word);
    wait (lane_cycle[lane] == 20 + SKEW[lane] + frame * PERIOD + word);
  endtask

  task automatic check_count(input string name, input int actual, input int expected);
    if (actual != expected) fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
  endtask

  initial begin
    int restarts_before;
    int overflows_before;

    $timeformat(-9, 1, " ns", 12);
    #1 core_rst_n = 1'b0;
    #100 core_rst_n = 1'b1;
    #300 acq_run = 1'b1;

    // sets of frames 4 and 5 complete while compression is busy
    wait_word(2, 4, 10);
    @(posedge clk) compression_blocked <= 1'b1;
    wait_word(2, 6, 10);
    @(posedge clk) compression_blocked <= 1'b0;
    check_count("restarts after clean frames", restarts, 0);
    check_count("dropped sets", dropped_sets, 1);

    // Lane 1 loses the marker of frame 7. Lane 0 leads by 16 words, so it overflows before the
    // hold timer ends, and the timeout then drops the markers of lanes 2 and 3. The marker at
    // word 100 of frame 10 on lane 2 is a marker error, and the timeout drops it later.
    wait_word(0, 12, 10);
    check_count("restarts after marker faults", restarts, 4);
    check_count("overflows after marker faults", overflows, 1);
    check_count("overflow pulses", overflow_pulses, 1);
    check_count("marker errors", marker_errors, 1);
    check_count("timeouts", timeout_count, 2);

    // Lanes stalled by gain_ready low inside frame 13. Lane 0 overflows first. Lane 1 is five
    // words behind it and can overflow too before the pops of the new search reach its write side.
    wait_word(0, 13, 50);
    @(posedge clk) gain_stall <= 1'b1;
    repeat (300) @(posedge clk);
    gain_stall <= 1'b0;
    wait_word(0, 14, 10);
    if (overflows < 2 || overflows > 3) fail($sformatf("overflows is %0d, expected 2 or 3", overflows));
    check_count("restarts after overflow", restarts, 3 + overflow_pulses);
    restarts_before = restarts;
    overflows_before = overflows;

    // Lane 3 reset inside frame 16, with its read pointer at 4, so that the stale pointer walks
    // past a full reading on the write side after the reset.
    wait_word(3, 16, 80);
    wait (g_lane[3].u_lane_buffer.release_pointer_q == 6'd4);
    lane_rst_port_n[3] = 1'b0;
    #150 lane_rst_port_n[3] = 1'b1;
    wait_word(0, 17, 10);
    check_count("restarts after lane reset", restarts, restarts_before + 1);
    check_count("overflows after lane reset", overflows, overflows_before);

    // ten cycles not ready inside frame 17
    wait_word(0, 17, 60);
    @(posedge clk) gain_stall <= 1'b1;
    repeat (10) @(posedge clk);
    gain_stall <= 1'b0;
    wait (claim);
    check_count("not ready count", not_ready_max, 10);

    // run stops inside frame 19, which is finished
    wait_word(0, 19, 100);
    acq_run = 1'b0;
    if (!acq_active) fail("acq_active low during the last frame");
    wait_word(0, 21, 10);
    if (acq_active) fail("acq_active still high");

    // frames 7, 10, 13 and 16 are abandoned
    begin
      int expected_frames [$] = '{0, 1, 2, 3, 4, 5, 6, 8, 9, 11, 12, 14, 15, 17, 18, 19};
      int expected_claims [$] = '{0, 1, 3, 4, 5, 6};
      int expected_drops [$] = '{2};
      if (frames_taken.size() != expected_frames.size()) fail($sformatf("%0d frames taken", frames_taken.size()));
      foreach (expected_frames[index]) begin
        if (index < frames_taken.size() && frames_taken[index] != expected_frames[index] % 8) fail($sformatf("frame %0d taken as %0d", index, frames_taken[index]));
      end
      if (claims != expected_claims) fail("claimed set numbers");
      if (drops != expected_drops) fail("dropped set numbers");
    end
    check_count("restart pulses", restart_count, restarts);
    check_count("rebase events", rebase_count, 1 + 4);
    check_count("set number", set_number, 7);

    $display("frames %p claims %p drops %p steps %0d restarts %0d overflows %0d marker_errors %0d", frames_taken, claims, drops, step_total, restarts, overflows, marker_errors);
    if (errors == 0) begin
      $display("PASS lane_deskew_tb");
    end else begin
      $error("FAIL lane_deskew_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("FAIL lane_deskew_tb: timeout");
    $finish;
  end

endmodule
