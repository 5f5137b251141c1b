`timescale 1ns/1ps

module abraxas_acq_extra_tb;
  import abraxas_model_pkg::*;
  import abraxas_tb_pkg::*;

  // register map
  localparam bit [13:0] CTRL           = 14'h000;
  localparam bit [13:0] STATUS         = 14'h004;
  localparam bit [13:0] AVG            = 14'h00C;
  localparam bit [13:0] ASCAN          = 14'h010;
  localparam bit [13:0] PEAK_GATE      = 14'h014;
  localparam bit [13:0] TOF_GATE       = 14'h018;
  localparam bit [13:0] TOF_THRESHOLD  = 14'h01C;
  localparam bit [13:0] SET_COUNT      = 14'h040;
  localparam bit [13:0] DROPPED_SETS   = 14'h044;
  localparam bit [13:0] RESTARTS       = 14'h048;
  localparam bit [13:0] OVERFLOWS      = 14'h04C;
  localparam bit [13:0] MARKER_ERRORS  = 14'h050;
  localparam bit [13:0] RECORDS        = 14'h060;
  localparam bit [13:0] SKIPPED_FRAMES = 14'h064;
  localparam bit [13:0] BROKEN_SETS    = 14'h068;
  localparam bit [13:0] FIRE_LATENCY   = 14'h06C;
  localparam bit [13:0] ID             = 14'h0FC;
  localparam bit [13:0] COEF           = 14'h100;
  localparam bit [13:0] GAIN           = 14'h800;

  localparam bit [31:0] STICKY = 32'h0000_FF00;
  localparam bit [31:0] ST_OVERFLOW = 32'h0000_0100;
  localparam bit [31:0] ST_RESTART = 32'h0000_0400;
  localparam bit [31:0] ST_RECORD = 32'h0000_1000;

  // ports
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic [3:0]  lane_clk = 0;
  logic [3:0]  lane_rst_n = 0;
  logic [24:0] lane_data [4];
  logic        tx_trigger = 0;
  logic [15:0] tx_fire;
  logic [95:0] tx_delay;
  logic [47:0] tx_mux_sel;
  logic [15:0] tx_mux_en;
  logic        tx_armed;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic [13:0] paddr = 0;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  abraxas_acq dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .tx_trigger  (tx_trigger),
    .tx_fire     (tx_fire),
    .tx_delay    (tx_delay),
    .tx_mux_sel  (tx_mux_sel),
    .tx_mux_en   (tx_mux_en),
    .tx_armed    (tx_armed),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "core_reset";
  int    seed = 1;
  rng    random = new(1);
  real   core_period = 7.8125;
  real   test_period = 40.0;
  real   clock_period = 7.8125;
  real   lane_period [4] = '{25.0, 25.0, 25.0, 25.0};
  real   lane_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real   pclk_period = 20.0;
  bit    clocks_ready = 0;
  bit    lane_clocks_on = 0;
  bit    pclk_on = 0;
  int    errors = 0;
  real   watchdog_us = 1000.0;
  bit    finished = 0;
  int    taps = 24;
  acq_model model;

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $error("%s", message);
    if (errors == 40) begin
      finished = 1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(clock_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // a stopped clock is held low, as the tester does with every clock but core_clk
  initial begin : apb_clock
    wait (clocks_ready);
    #(3.3);
    forever begin
      #(pclk_period / 2.0);
      pclk = pclk_on ? ~pclk : 1'b0;
    end
  end

  // lane words
  bit [24:0] lane_words [4][$];
  longint    lane_sent [4] = '{0, 0, 0, 0};

  function automatic void lane_step(int l);
    bit [24:0] word;
    if (lane_words[l].size() > 0) word = lane_words[l].pop_front();
    else word = {1'b0, 24'(random.next())};
    lane_data[l] = word;
    lane_sent[l]++;
  endfunction

  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin : clock
      wait (clocks_ready);
      #(lane_phase[l]);
      forever begin
        #(lane_period[l] / 2.0);
        lane_clk[l] = lane_clocks_on ? ~lane_clk[l] : 1'b0;
      end
    end

    always @(negedge lane_clk[l]) if (!test_mode) lane_step(l);
  end

  // in test mode every lane takes its words on the test clock
  always @(negedge core_clk) begin
    if (test_mode) begin
      for (int l = 0; l < 4; l++) lane_step(l);
    end
  end

  function automatic bit lanes_idle();
    for (int l = 0; l < 4; l++) if (lane_words[l].size() > 0) return 0;
    return 1;
  endfunction

  task automatic wait_lanes_idle();
    int guard;
    guard = 0;
    while (!lanes_idle()) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100000) begin
        fail("lane words never drained");
        return;
      end
    end
  endtask

  task automatic wait_lane_word(int l, longint index);
    int guard;
    guard = 0;
    while (lane_sent[l] <= index) begin
      @(posedge core_clk);
      guard++;
      if (guard > 100000) begin
        fail($sformatf("lane %0d never reached word %0d", l, index));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // a reset is judged from half a nanosecond after it asserts, and the one at
  // power-up, which has no falling edge, from the fourth core edge
  realtime core_reset_time = 0;
  always @(negedge core_rst_n) core_reset_time = $realtime;

  function automatic bit core_reset_settled();
    if (core_reset_time == 0) return $realtime > 4.0 * clock_period;
    return $realtime > core_reset_time + 0.5;
  endfunction

  // result stream, taken with a ready that drops at random
  class record_words;
    bit [31:0] words [$];
    string what;
  endclass

  record_words expected_records [$];
  bit [31:0]   received [$];
  int          records_checked = 0;
  bit          stall_pending = 0;
  bit [31:0]   stall_data = 0;
  bit          stall_last = 0;

  function automatic void record_complete();
    record_words expected;
    int mismatches;
    if (expected_records.size() == 0) begin
      fail($sformatf("record of %0d words with set number %0d, none expected", received.size(), received[1]));
      return;
    end
    expected = expected_records.pop_front();
    if (received.size() != expected.words.size()) begin
      fail($sformatf("%s: record of %0d words, expected %0d", expected.what, received.size(), expected.words.size()));
      return;
    end
    mismatches = 0;
    foreach (received[i]) begin
      if (received[i] != expected.words[i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: word %0d is %08h, expected %08h", expected.what, i, received[i], expected.words[i]));
      end
    end
    if (mismatches > 4) fail($sformatf("%s: %0d words differ in all", expected.what, mismatches));
    records_checked++;
  endfunction

  always @(negedge core_clk) begin : result_monitor
    bit ready;
    if (!core_rst_n) begin
      if (core_reset_settled() && (res_valid || res_last || res_data != 0 || tx_fire != 0 || tx_delay != 0 ||
                                   tx_mux_sel != 0 || tx_mux_en != 0 || tx_armed))
        fail("core outputs not at their reset values while core_rst_n is low");
      if (received.size() > 0) fail($sformatf("core reset cut a record after %0d words", received.size()));
      received.delete();
      stall_pending = 0;
      res_ready = 1'b0;
    end else if (test_mode) begin
      if (tx_fire != 0 || tx_mux_en != 0 || res_valid || irq)
        fail("tx_fire, tx_mux_en, res_valid or irq not held low in test mode");
      stall_pending = 0;
      res_ready = random.chance(50);
    end else begin
      if (stall_pending && (!res_valid || res_data != stall_data || res_last != stall_last))
        fail("result word withdrawn or changed while res_ready was low");
      ready = random.chance(80);
      res_ready = ready;
      if (res_valid && ready) begin
        if (received.size() == 0 && res_data[31:16] != 16'hACA5) fail($sformatf("record starts with %08h", res_data));
        received.push_back(res_data);
        if (res_last) begin
          record_complete();
          received.delete();
        end else if (received.size() > 1060) begin
          fail("record runs past 1,060 words without res_last");
          received.delete();
        end
      end
      stall_pending = res_valid && !ready;
      stall_data = res_data;
      stall_last = res_last;
    end
  end

  // APB master, on pclk or, in test mode, on core_clk
  wire apb_side_clock = test_mode ? core_clk : pclk;

  task automatic apb_access(input bit write, input bit [13:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    int waits;
    @(negedge apb_side_clock);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    if (pready) fail($sformatf("pready in the setup phase of an access to %04h", address));
    @(negedge apb_side_clock);
    penable = 1;
    waits = 0;
    while (!pready) begin
      @(negedge apb_side_clock);
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %04h never completed", address));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    @(negedge apb_side_clock);
    psel = 0;
    penable = 0;
  endtask

  task automatic apb_write(bit [13:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1, address, data, rdata, error);
    if (error) fail($sformatf("write of %08h to %04h refused", data, address));
  endtask

  task automatic apb_read(bit [13:0] address, output bit [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error) fail($sformatf("read of %04h refused", address));
  endtask

  task automatic apb_check(bit [13:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic read_id();
    bit [31:0] id;
    apb_read(ID, id);
    if (id[31:16] != 16'hACA5 || id[7:0] != 8'd3) fail($sformatf("ID reads %08h", id));
    taps = id[15:8];
    if (taps < 8 || taps > 32) begin
      fail($sformatf("ID gives %0d taps, outside 8 to 32", taps));
      taps = 24;
    end
    model = new(taps);
  endtask

  // set-up
  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic program_coefs();
    for (int i = 0; i < model.coef_count(); i++) apb_write(COEF + 14'(4 * i), {16'h0000, 16'(model.coef[i])});
  endtask

  task automatic program_gain();
    bit [15:0] g;
    bit [15:0] s;
    for (int ch = 0; ch < 16; ch++) begin
      for (int k = 0; k < 32; k++) begin
        g = 16'(random.range(1024, 9000));
        s = 16'(random.range(-400, 400));
        if (random.chance(3)) begin
          g = 16'hFF00;
          s = 16'h0400;
        end
        apb_write(GAIN + 14'(4 * (32 * ch + k)), {s, g});
        model.gain[32 * ch + k] = {s, g};
      end
    end
  endtask

  function automatic acq_settings_t random_settings();
    acq_settings_t c;
    c.avg_count = 2;
    c.dec_code = random.range(1, 3);
    c.ascan_shift = random.range(3, 8);
    c.peak_start = random.range(0, 40);
    c.peak_end = random.range(60, 127);
    c.tof_start = random.range(0, 30);
    c.tof_end = random.range(40, 127);
    c.tof_threshold = 32'(random.range(2000, 80000));
    return c;
  endfunction

  task automatic write_settings(acq_settings_t c);
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'(c.avg_count)});
    apb_write(ASCAN, c.ascan_shift);
    apb_write(PEAK_GATE, {9'd0, 7'(c.peak_end), 9'd0, 7'(c.peak_start)});
    apb_write(TOF_GATE, {9'd0, 7'(c.tof_end), 9'd0, 7'(c.tof_start)});
    apb_write(TOF_THRESHOLD, c.tof_threshold);
  endtask

  function automatic frame_data make_frame(int id);
    frame_data f;
    int amplitude;
    int value;
    f = new(id);
    for (int ch = 0; ch < 16; ch++) begin
      amplitude = random.range(200, 2047);
      for (int n = 0; n < 128; n++) begin
        value = random.range(-amplitude, amplitude);
        if (random.chance(1)) value = random.chance(50) ? 2047 : -2048;
        f.sample[ch][n] = value;
      end
    end
    model.filter_frame(f);
    return f;
  endfunction

  // frame words of every lane behind the given idle words; first_word gives
  // the index of each lane's marker word
  function automatic void push_frame(frame_data f, int skew [4], output longint first_word [4]);
    bit [24:0] word;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < skew[l]; i++) lane_words[l].push_back({1'b0, 24'(random.next())});
      first_word[l] = lane_sent[l] + lane_words[l].size();
      for (int w = 0; w < 256; w++) begin
        word = {w == 0, f.lane_word(l, w)};
        lane_words[l].push_back(word);
      end
      lane_words[l].push_back({1'b0, 24'(random.next())});
    end
  endfunction

  function automatic void expect_record(frame_data frames [$], acq_settings_t c, string what);
    record_words r;
    set_data s;
    s = model.accumulate(frames);
    r = new();
    r.what = what;
    model.compress(s, c, 32'd0, 32'd0, 16'd0, r.words);
    expected_records.push_back(r);
  endfunction

  task automatic wait_records_done(int limit_cycles, string what);
    int guard;
    guard = 0;
    while (expected_records.size() > 0 || received.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit_cycles) begin
        fail($sformatf("%s: %0d records still missing after %0d cycles", what, expected_records.size(), limit_cycles));
        expected_records.delete();
        return;
      end
    end
  endtask

  // counters after one clean set of the run
  task automatic check_one_set(string what);
    apb_check(SET_COUNT, 1, 32'hFFFF_FFFF, what);
    apb_check(RECORDS, 1, 32'hFFFF_FFFF, what);
    apb_check(DROPPED_SETS, 0, 32'hFFFF_FFFF, what);
    apb_check(RESTARTS, 0, 32'hFFFF_FFFF, what);
    apb_check(OVERFLOWS, 0, 32'hFFFF_FFFF, what);
    apb_check(MARKER_ERRORS, 0, 32'hFFFF_FFFF, what);
    apb_check(SKIPPED_FRAMES, 0, 32'hFFFF_FFFF, what);
    apb_check(BROKEN_SETS, 0, 32'hFFFF_FFFF, what);
    apb_check(FIRE_LATENCY, 32'h0000_FFFF, 32'hFFFF_FFFF, what);
    apb_check(STATUS, ST_RECORD | 32'h1, STICKY | 32'h1, what);
  endtask

  task automatic check_cleared(string what);
    apb_check(CTRL, 0, 32'hFFFF_FFFF, what);
    apb_check(STATUS, 0, 32'hFFFF_FFFF, what);
    apb_check(AVG, 32'h204, 32'hFFFF_FFFF, what);
    apb_check(SET_COUNT, 0, 32'hFFFF_FFFF, what);
    apb_check(RECORDS, 0, 32'hFFFF_FFFF, what);
    apb_check(RESTARTS, 0, 32'hFFFF_FFFF, what);
  endtask

  // core_rst_n at its minimum length inside a frame while its steps flow,
  // at eight points of the frame and eight phases of the core clock. Each
  // reset is followed by a run whose set must equal the model, with its
  // counters and sticky bits.
  task automatic test_core_reset();
    acq_settings_t c;
    frame_data frames [$];
    frame_data cut_frame;
    int skew [4];
    int latest;
    longint first_word [4];
    int frame_id;
    int word;
    string what;

    core_rst_n = 0;
    lane_rst_n = 4'h0;
    presetn = 0;
    #(200.0);
    lane_rst_n = 4'hF;
    presetn = 1;
    core_rst_n = 1;
    repeat (8) @(posedge pclk);
    wait_cycles(100);
    read_id();
    check_cleared("after power-up");
    for (int i = 0; i < model.coef_count(); i++) model.coef[i] = random.range(-9000, 9000);
    model.coef[model.coef_count() - 1] = random.range(12000, 32767);
    program_gain();
    frame_id = 0;

    for (int episode = 0; episode <= 8; episode++) begin
      what = $sformatf("run %0d", episode);
      c = random_settings();
      program_coefs();
      write_settings(c);
      apb_write(STATUS, STICKY);
      apb_write(CTRL, 32'h1);
      wait_cycles(40);

      // one set of two frames, checked whole
      frames.delete();
      frames.push_back(make_frame(frame_id++));
      frames.push_back(make_frame(frame_id++));
      expect_record(frames, c, what);
      latest = 0;
      for (int l = 0; l < 4; l++) begin
        skew[l] = random.range(0, 10);
        if (skew[l] > skew[latest]) latest = l;
      end
      wait_lanes_idle();
      push_frame(frames[0], skew, first_word);
      push_frame(frames[1], '{0, 0, 0, 0}, first_word);
      wait_records_done(12000, what);
      check_one_set(what);
      if (episode == 8) break;

      // the first frame of the next set, cut by the reset
      cut_frame = make_frame(frame_id++);
      word = 12 + 30 * episode + random.range(0, 8);
      wait_lanes_idle();
      push_frame(cut_frame, skew, first_word);
      wait_lane_word(latest, first_word[latest] + word);
      wait_cycles(episode % 3);
      @(posedge core_clk);
      #(core_period * episode / 8.0 + 0.1);
      $display("core reset at word %0d of lane %0d, %0.3f ns after a core edge", word, latest,
               core_period * episode / 8.0 + 0.1);
      core_reset_pulse(100.0);

      // no record of the cut set, and the core back at its reset values
      wait_cycles(300);
      check_cleared($sformatf("after the core reset of run %0d", episode));
      wait_lanes_idle();
      wait_cycles(200);
      if (received.size() > 0)
        fail($sformatf("%0d result words after the core reset of run %0d", received.size(), episode));
    end
  endtask

  // test mode with scan_en 0: only core_clk runs, and lane_rst_nN and presetn
  // are held low, since neither has an effect there. Every lane and the APB
  // side must work from core_clk. A marker on one lane alone is held there
  // until the lane overflows, which the counters show.
  task automatic test_test_clock();
    bit [31:0] restarts;
    bit [31:0] overflows;
    string what;

    clock_period = test_period;
    test_mode = 1;
    lane_clocks_on = 0;
    pclk_on = 0;
    lane_rst_n = 4'h0;
    presetn = 0;
    core_rst_n = 0;
    #(200.0);
    core_rst_n = 1;
    wait_cycles(40);
    read_id();
    check_cleared("test mode, after core_rst_n");
    apb_check(OVERFLOWS, 0, 32'hFFFF_FFFF, "test mode, after core_rst_n");
    apb_write(CTRL, 32'h1);
    wait_cycles(200);

    // idle words alone count nothing
    apb_check(RESTARTS, 0, 32'hFFFF_FFFF, "test mode, idle lanes");
    apb_check(OVERFLOWS, 0, 32'hFFFF_FFFF, "test mode, idle lanes");
    apb_check(STATUS, 32'h1, STICKY | 32'h1, "test mode, idle lanes");

    for (int l = 0; l < 4; l++) begin
      what = $sformatf("test mode, marker on lane %0d alone", l);
      apb_read(RESTARTS, restarts);
      apb_read(OVERFLOWS, overflows);
      lane_words[l].push_back({1'b1, 24'(random.next())});
      wait_cycles(300);
      apb_check(RESTARTS, restarts + 1, 32'hFFFF_FFFF, what);
      apb_check(OVERFLOWS, overflows + 1, 32'hFFFF_FFFF, what);
      apb_check(MARKER_ERRORS, 0, 32'hFFFF_FFFF, what);
      apb_check(SET_COUNT, 0, 32'hFFFF_FFFF, what);
      apb_check(STATUS, ST_OVERFLOW | ST_RESTART | 32'h1, STICKY | 32'h1, what);
      apb_write(STATUS, STICKY);
    end

    // core_rst_n alone clears every domain
    core_reset_pulse(100.0);
    wait_cycles(40);
    check_cleared("test mode, second core_rst_n");
    apb_check(OVERFLOWS, 0, 32'hFFFF_FFFF, "test mode, second core_rst_n");
  endtask

  task automatic finish_run();
    $display("run %s: %0d records checked, %0d errors", test_name, records_checked, errors);
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_us * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
      finish_run();
    end
  end

  initial begin : main
    real period;
    for (int l = 0; l < 4; l++) lane_data[l] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    for (int l = 0; l < 4; l++) begin
      lane_period[l] = 25.0 * (1.0 + 0.0002 * l / 3.0);
      lane_phase[l] = random.range(0, 24000) / 1000.0;
    end
    clock_period = core_period;
    lane_clocks_on = 1;
    pclk_on = 1;
    case (test_name)
      "core_reset": watchdog_us = 600.0;
      "test_clock": watchdog_us = 300.0;
      default: ;
    endcase
    clocks_ready = 1;
    case (test_name)
      "core_reset": test_core_reset();
      "test_clock": test_test_clock();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
