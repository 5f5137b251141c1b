`timescale 1ns / 1ps

module filter_lane_tb;

  parameter int TAPS = 24;
  parameter int SETS = 6;

  localparam int NCOEF = TAPS / 2 + TAPS % 2;
  localparam int DONE_LATENCY = 7;
  localparam int PRELOAD_LIMIT = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // stimulus, changed on falling edges
  logic                acq_run = 1'b0;
  logic                restart_event = 1'b0;
  logic                step_valid = 1'b0;
  logic [1:0]          step_channel = '0;
  logic [6:0]          step_index = '0;
  logic                step_frame_first = 1'b0;
  logic                step_set_first = 1'b0;
  logic                step_set_last = 1'b0;
  logic                step_buffer = 1'b0;
  logic [3:0][11:0]    step_sample = '0;
  logic                host_req = 1'b0;
  logic                host_write = 1'b0;
  logic [8:0]          host_addr = '0;
  logic [31:0]         host_wdata = '0;
  logic                read_en = 1'b0;
  logic                read_buffer = 1'b0;
  logic [8:0]          read_addr = '0;
  logic [NCOEF*16-1:0] coef = '0;
  logic [NCOEF*16-1:0] coef_before = '0;
  logic                coef_load;

  logic             gain_ready;
  logic [3:0][15:0] lane_gain;
  logic             host_done;
  logic [31:0]      host_rdata;
  logic [3:0]       set_done;
  logic [3:0][31:0] read_data;

  gain_fetch u_gain_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .acq_run       (acq_run),
    .restart_event (restart_event),
    .step_valid    (step_valid),
    .step_channel  (step_channel),
    .step_index    (step_index),
    .gain_ready    (gain_ready),
    .lane_gain     (lane_gain),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_rdata    (host_rdata),
    .scan_en       (1'b0)
  );

  // the register file's load strobe: from the reset to one cycle after it, and one cycle after
  // each change of the coefficients
  always_ff @(posedge clk) begin
    coef_before <= coef;
  end

  assign coef_load = !rst_n || coef != coef_before;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    filter_lane #(
      .TAPS (TAPS)
    ) u_filter_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .coef             (coef),
      .coef_load        (coef_load),
      .step_valid       (step_valid),
      .step_channel     (step_channel),
      .step_index       (step_index),
      .step_frame_first (step_frame_first),
      .step_set_first   (step_set_first),
      .step_set_last    (step_set_last),
      .step_buffer      (step_buffer),
      .step_sample      (step_sample[lane]),
      .gain             (lane_gain[lane]),
      .set_done         (set_done[lane]),
      .read_en          (read_en),
      .read_buffer      (read_buffer),
      .read_addr        (read_addr),
      .read_data        (read_data[lane]),
      .scan_en          (1'b0)
    );
  end

  // random numbers, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // reference
  logic [31:0]        gain_word [512];
  logic signed [15:0] coef_value [NCOEF];
  int                 compensated [4][4][128];
  logic [31:0]        expected [4][2][512];

  function automatic int gain_of(int channel, int index);
    logic [31:0] word;
    int          g;
    word = gain_word[32*channel + index/4];
    g = int'(word[15:0]) + (index % 4) * int'($signed(word[31:16]));
    if (g < 0) g = 0;
    if (g > 65535) g = 65535;
    return g;
  endfunction

  function automatic int compensate(logic [11:0] sample, int g);
    longint t;
    t = (longint'($signed(sample)) * longint'(g)) >>> 12;
    if (t < -32768) t = -32768;
    if (t > 32767) t = 32767;
    return int'(t);
  endfunction

  function automatic longint tap_coef(int k);
    return longint'(coef_value[(k < TAPS - 1 - k) ? k : TAPS - 1 - k]);
  endfunction

  function automatic longint filter_output(int lane, int channel, int index);
    longint sum;
    sum = 0;
    for (int k = 0; k < TAPS; k++) begin
      if (index - k >= 0) sum += tap_coef(k) * longint'(compensated[lane][channel][index-k]);
    end
    return sum >>> 15;
  endfunction

  // checks against expected values, each due in a given cycle
  longint cycle = 0;
  int     errors = 0;
  int     data_checks = 0;
  int     gain_checks = 0;
  int     done_checks = 0;
  longint largest_output = 0;

  always @(posedge clk) cycle <= cycle + 1;

  typedef struct {
    longint      due;
    logic [15:0] gain [4];
  } gain_check_t;

  typedef struct {
    longint      due;
    int          buffer;
    int          addr;
    logic [31:0] value [4];
  } data_check_t;

  gain_check_t gain_queue [$];
  data_check_t data_queue [$];
  longint      done_queue [$];
  int          done_buffer_queue [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({gain_ready, set_done, host_done})) fail("control output unknown after reset");

      while (gain_queue.size() > 0 && gain_queue[0].due == cycle) begin
        for (int lane = 0; lane < 4; lane++) begin
          gain_checks++;
          if (lane_gain[lane] !== gain_queue[0].gain[lane]) begin
            fail($sformatf("lane %0d gain %0d, expected %0d", lane, lane_gain[lane], gain_queue[0].gain[lane]));
          end
        end
        void'(gain_queue.pop_front());
      end
      if (gain_queue.size() > 0 && gain_queue[0].due < cycle) fail("gain check missed");

      while (data_queue.size() > 0 && data_queue[0].due == cycle) begin
        for (int lane = 0; lane < 4; lane++) begin
          data_checks++;
          if (read_data[lane] !== data_queue[0].value[lane]) begin
            fail($sformatf("lane %0d buffer %0d addr %0d read %0d, expected %0d", lane, data_queue[0].buffer,
                           data_queue[0].addr, $signed(read_data[lane]), $signed(data_queue[0].value[lane])));
          end
        end
        void'(data_queue.pop_front());
      end

      // set_done: exactly once per set, all lanes together, with the last write at the macro
      if (set_done !== 4'b0000 && set_done !== 4'b1111) fail($sformatf("set_done differs between lanes: %b", set_done));
      if (set_done[0] === 1'b1) begin
        done_checks++;
        if (done_queue.size() == 0) begin
          fail("set_done without a completed set");
        end else begin
          if (done_queue[0] != cycle) fail($sformatf("set_done in cycle %0d, expected %0d", cycle, done_queue[0]));
          void'(done_queue.pop_front());
        end
        if (done_buffer_queue.size() > 0) begin
          if (done_buffer_queue[0] == 0) begin
            if (g_lane[0].u_filter_lane.u_avg_ping.u_macro.B_MEN !== 1'b1 ||
                g_lane[0].u_filter_lane.u_avg_ping.u_macro.B_ADDR !== 9'd511) fail("set_done without the last write at the macro");
          end else begin
            if (g_lane[0].u_filter_lane.u_avg_pong.u_macro.B_MEN !== 1'b1 ||
                g_lane[0].u_filter_lane.u_avg_pong.u_macro.B_ADDR !== 9'd511) fail("set_done without the last write at the macro");
          end
          void'(done_buffer_queue.pop_front());
        end
      end
      if (done_queue.size() > 0 && done_queue[0] < cycle) begin
        fail("set_done missing");
        void'(done_queue.pop_front());
      end
    end
  end

  // host port
  task automatic host_access(input bit write, input int addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    host_req   = 1'b1;
    host_write = write;
    host_addr  = 9'(addr);
    host_wdata = data;
    @(negedge clk);
    host_req   = 1'b0;
    host_write = 1'b0;
    host_wdata = 32'(random_word());
    host_addr  = 9'(random_word());
    waited = 0;
    while (host_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 40) begin
        fail("host access not answered");
        break;
      end
    end
    rdata = host_rdata;
  endtask

  task automatic load_gains(int mode);
    logic [31:0] unused;
    for (int addr = 0; addr < 512; addr++) begin
      if (mode == 0) begin
        gain_word[addr] = random_word();
        if (random_range(0, 9) == 0) gain_word[addr] = {16'h0000, 16'hFFFF};
        if (random_range(0, 9) == 0) gain_word[addr][31:16] = 16'(random_range(-300, 300));
      end else begin
        gain_word[addr] = {16'h0000, 16'hFFFF};
      end
      host_access(1'b1, addr, gain_word[addr], unused);
    end
  endtask

  task automatic check_gain_memory(int count);
    logic [31:0] value;
    int          addr;
    for (int i = 0; i < count; i++) begin
      addr = random_range(0, 511);
      host_access(1'b0, addr, 32'd0, value);
      data_checks++;
      if (value !== gain_word[addr]) fail($sformatf("gain memory %0d read %h, expected %h", addr, value, gain_word[addr]));
    end
  endtask

  task automatic load_coefficients(int mode);
    for (int k = 0; k < NCOEF; k++) begin
      coef_value[k] = (mode == 0) ? 16'(random_word()) : 16'sh8000;
      coef[16*k +: 16] = coef_value[k];
    end
  endtask

  // preload after a run start or a restart, then gain_ready
  task automatic wait_gain_ready();
    int waited;
    waited = 0;
    @(negedge clk);
    if (gain_ready !== 1'b0) fail("gain_ready high while preloading");
    while (gain_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > PRELOAD_LIMIT) begin
        fail("preload did not finish");
        break;
      end
    end
  endtask

  // compression reads, each set read back once, 511 first, registered on
  // the edge after set_done as the record unit does
  bit reader_busy [2];
  bit dense_reads = 1'b1;

  task automatic read_back(int buffer);
    int addr;
    data_check_t entry;
    @(negedge clk);
    for (int i = 0; i < 512; i++) begin
      addr = (i == 0) ? 511 : i - 1;
      read_en     = 1'b1;
      read_buffer = 1'(buffer);
      read_addr   = 9'(addr);
      entry.due    = cycle + 2;
      entry.buffer = buffer;
      entry.addr   = addr;
      for (int lane = 0; lane < 4; lane++) entry.value[lane] = expected[lane][buffer][addr];
      data_queue.push_back(entry);
      @(negedge clk);
      read_en     = 1'b0;
      read_addr   = 9'(random_word());
      read_buffer = 1'(random_word());
      if (!dense_reads && random_range(0, 3) == 0) repeat (random_range(1, 4)) @(negedge clk);
    end
    repeat (3) @(negedge clk);
    reader_busy[buffer] = 1'b0;
  endtask

  int read_queue [$];

  always @(negedge clk) begin
    if (set_done[0] === 1'b1 && read_queue.size() > 0) begin
      automatic int buffer = read_queue.pop_front();
      if (buffer >= 0) begin
        fork
          read_back(buffer);
        join_none
      end
    end
  end

  // steps, as the deskew issues them
  bit dense = 1'b1;
  int restarts = 0;
  int frames = 0;
  int sample_mode = 0;

  function automatic logic [11:0] random_sample();
    if (sample_mode == 1) return (random_range(0, 7) == 0) ? 12'h7FF : 12'h800;
    case (random_range(0, 19))
      0: return 12'h800;
      1: return 12'h7FF;
      default: return 12'(random_word());
    endcase
  endfunction

  task automatic issue_step(int index, int channel, bit set_first, bit set_last, bit buffer);
    gain_check_t gains;
    longint      y;
    int          addr;
    addr = 4 * index + channel;
    gains.due = cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      int g;
      step_sample[lane] = random_sample();
      g = gain_of(4 * lane + channel, index);
      gains.gain[lane] = 16'(g);
      compensated[lane][channel][index] = compensate(step_sample[lane], g);
      y = filter_output(lane, channel, index);
      if (y > largest_output) largest_output = y;
      if (-y > largest_output) largest_output = -y;
      expected[lane][buffer][addr] = set_first ? 32'(y) : expected[lane][buffer][addr] + 32'(y);
    end
    gain_queue.push_back(gains);
    if (gain_ready !== 1'b1) fail("gain_ready low during a frame");
    step_valid       = 1'b1;
    step_index       = 7'(index);
    step_channel     = 2'(channel);
    step_frame_first = (index == 0 && channel == 0);
    step_set_first   = set_first;
    step_set_last    = set_last;
    step_buffer      = buffer;
    @(negedge clk);
    step_valid       = 1'b0;
    step_index       = 7'(random_word());
    step_channel     = 2'(random_word());
    step_frame_first = 1'(random_word());
    step_set_first   = 1'(random_word());
    step_set_last    = 1'(random_word());
    step_buffer      = 1'(random_word());
    step_sample      = {random_word(), random_word()};
  endtask

  // one frame; returns 0 if it was abandoned
  task automatic run_frame(bit set_first, bit set_last, bit buffer, int abandon_at, output bit complete);
    complete = 1'b1;
    frames++;
    for (int step = 0; step < 512; step++) begin
      if (step == abandon_at) begin
        complete = 1'b0;
        break;
      end
      if (set_last && step == 511) begin
        done_queue.push_back(cycle + DONE_LATENCY);
        done_buffer_queue.push_back(int'(buffer));
      end
      issue_step(step / 4, step % 4, set_first, set_last, buffer);
      if (!dense) begin
        if (random_range(0, 1) == 0) repeat (random_range(1, 3)) @(negedge clk);
        if (random_range(0, 299) == 0) repeat (random_range(40, 300)) @(negedge clk);
      end
    end
  endtask

  bit current_buffer = 1'b0;

  task automatic run_sets(int count);
    int  set_count;
    int  average;
    int  abandon_at;
    bit  complete;
    bit  discard;
    set_count = 0;
    discard = 1'b0;
    while (set_count < count) begin
      average = random_range(1, 4);
      while (reader_busy[current_buffer]) @(negedge clk);
      complete = 1'b1;
      for (int frame = 0; frame < average; frame++) begin
        abandon_at = (!dense && random_range(0, 7) == 0) ? random_range(1, 511) : 512;
        if (frame == average - 1) begin
          discard = (random_range(0, 5) == 0);
          if (abandon_at == 512) begin
            read_queue.push_back(discard ? -1 : int'(current_buffer));
            if (!discard) reader_busy[current_buffer] = 1'b1;
          end
        end
        run_frame(frame == 0, frame == average - 1, current_buffer, abandon_at, complete);
        if (!complete) begin
          restarts++;
          repeat (random_range(0, 3)) @(negedge clk);
          restart_event = 1'b1;
          @(negedge clk);
          restart_event = 1'b0;
          wait_gain_ready();
          break;
        end
        if (!dense) repeat (random_range(0, 60)) @(negedge clk);
      end
      if (complete) begin
        set_count++;
        if (!discard) current_buffer = ~current_buffer;
      end
    end
  endtask

  task automatic start_run();
    logic [31:0] value;
    int          addr;
    acq_run = 1'b1;
    @(negedge clk);
    if (gain_ready !== 1'b0) fail("gain_ready high while preloading");
    // a host read that meets the preload is deferred, not lost
    addr = random_range(0, 511);
    host_access(1'b0, addr, 32'd0, value);
    data_checks++;
    if (value !== gain_word[addr]) fail($sformatf("gain memory %0d read %h during preload, expected %h", addr, value, gain_word[addr]));
    while (gain_ready !== 1'b1) @(negedge clk);
  endtask

  task automatic stop_run();
    int waited;
    waited = 0;
    while (reader_busy[0] || reader_busy[1] || done_queue.size() > 0 || data_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail("run did not drain");
        break;
      end
    end
    acq_run = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  int seed;

  initial begin
    logic [31:0] unused;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    reader_busy[0] = 1'b0;
    reader_busy[1] = 1'b0;
    load_coefficients(0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    load_gains(0);
    check_gain_memory(64);

    $display("gap-free run, TAPS %0d", TAPS);
    dense = 1'b1;
    dense_reads = 1'b1;
    start_run();
    run_sets(SETS);
    stop_run();

    $display("sparse run with restarts");
    dense = 1'b0;
    dense_reads = 1'b0;
    load_coefficients(0);
    start_run();
    run_sets(SETS);
    stop_run();

    $display("full-scale run");
    dense = 1'b1;
    dense_reads = 1'b1;
    sample_mode = 1;
    load_coefficients(1);
    load_gains(1);
    start_run();
    run_sets(2);
    stop_run();

    // no step after the last one, so no write may follow
    repeat (50) begin
      @(negedge clk);
      if (g_lane[0].u_filter_lane.u_avg_ping.u_macro.B_MEN !== 1'b0 ||
          g_lane[0].u_filter_lane.u_avg_pong.u_macro.B_MEN !== 1'b0) fail("write while idle");
    end

    $display("frames %0d, restarts %0d, data checks %0d, gain checks %0d, set_done checks %0d, largest |y| %0d",
             frames, restarts, data_checks, gain_checks, done_checks, largest_output);
    if (data_checks == 0 || gain_checks == 0 || done_checks == 0) fail("a check never ran");
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "filter_lane_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $fatal(1, "filter_lane_tb timed out");
  end

endmodule
