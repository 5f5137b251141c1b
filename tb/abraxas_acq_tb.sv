`timescale 1ns/1ps

module abraxas_acq_tb;
  import abraxas_model_pkg::*;
  import abraxas_tb_pkg::*;

  // register map
  localparam bit [13:0] CTRL            = 14'h000;
  localparam bit [13:0] STATUS          = 14'h004;
  localparam bit [13:0] IRQ_EN          = 14'h008;
  localparam bit [13:0] AVG             = 14'h00C;
  localparam bit [13:0] ASCAN           = 14'h010;
  localparam bit [13:0] PEAK_GATE       = 14'h014;
  localparam bit [13:0] TOF_GATE        = 14'h018;
  localparam bit [13:0] TOF_THRESHOLD   = 14'h01C;
  localparam bit [13:0] SLOTS           = 14'h020;
  localparam bit [13:0] RX_WINDOW       = 14'h024;
  localparam bit [13:0] REP_HOLDOFF     = 14'h028;
  localparam bit [13:0] XT_HOLDOFF      = 14'h02C;
  localparam bit [13:0] XT_DISTANCE     = 14'h030;
  localparam bit [13:0] SET_COUNT       = 14'h040;
  localparam bit [13:0] DROPPED_SETS    = 14'h044;
  localparam bit [13:0] RESTARTS        = 14'h048;
  localparam bit [13:0] OVERFLOWS       = 14'h04C;
  localparam bit [13:0] MARKER_ERRORS   = 14'h050;
  localparam bit [13:0] MISSED_TRIGGERS = 14'h054;
  localparam bit [13:0] FIRINGS         = 14'h058;
  localparam bit [13:0] SEQ_SLOT        = 14'h05C;
  localparam bit [13:0] RECORDS         = 14'h060;
  localparam bit [13:0] SKIPPED_FRAMES  = 14'h064;
  localparam bit [13:0] BROKEN_SETS     = 14'h068;
  localparam bit [13:0] FIRE_LATENCY    = 14'h06C;
  localparam bit [13:0] ID              = 14'h0FC;
  localparam bit [13:0] COEF            = 14'h100;
  localparam bit [13:0] GAIN            = 14'h800;
  localparam bit [13:0] TABLE           = 14'h2000;

  // sticky status bits
  localparam int ST_OVERFLOW = 8;
  localparam int ST_MARKER   = 9;
  localparam int ST_RESTART  = 10;
  localparam int ST_DROPPED  = 11;
  localparam int ST_RECORD   = 12;
  localparam int ST_MISSED   = 13;
  localparam int ST_FIRING   = 14;
  localparam int ST_BROKEN   = 15;

  // a slot must arm this many cycles after its hold-offs and window allow it
  localparam int ARM_LIMIT = 32;

  // lane 1 words delivered after a core reset, which leave its release pointer
  // two words before 0, and the lane cycles after a lane reset by which an
  // unread lane must show its overflow
  localparam int LANE_UNREAD_WORDS = 128;
  localparam int LANE_OVERFLOW_BOUND = 48;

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
  string     test_name = "workload";
  int        seed = 1;
  rng        random = new(1);
  real       core_period = 7.8125;
  real       lane_period [4] = '{25.0, 25.0, 25.0, 25.0};
  real       lane_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real       pclk_period = 20.0;
  bit        clocks_ready = 0;
  int        errors = 0;
  real       watchdog_us = 2000.0;
  bit        finished = 0;

  // figures
  int        max_not_ready = 0;
  bit        header_seen = 0;
  realtime   first_header_time = 0;
  realtime   last_header_time = 0;
  longint    first_header_set = 0;
  longint    last_header_set = 0;

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $error("%s", message);
    if (errors == 60) begin
      finished = 1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // clocks
  int lane_burst_left [4] = '{0, 0, 0, 0};
  real burst_period = 20.0;

  initial begin : core_clock
    realtime edge_time;
    wait (clocks_ready);
    edge_time = $realtime;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    realtime edge_time;
    wait (clocks_ready);
    edge_time = $realtime + 3.3;
    forever begin
      edge_time = edge_time + pclk_period / 2.0;
      #(edge_time - $realtime);
      pclk = ~pclk;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin : clock
      realtime edge_time;
      real period;
      wait (clocks_ready);
      edge_time = $realtime + lane_phase[l];
      forever begin
        period = (lane_burst_left[l] > 0) ? burst_period : lane_period[l];
        edge_time = edge_time + period / 2.0;
        #(edge_time - $realtime);
        lane_clk[l] = ~lane_clk[l];
      end
    end

    always @(negedge lane_clk[l]) lane_step(l);
  end

  wire apb_clk_used = test_mode ? core_clk : pclk;

  // model state
  acq_model      model;
  int            taps = 24;
  acq_settings_t cfg;

  // lanes: each sends its queue, then idle words; a frame is started once
  // its start time plus the lane's own skew has passed
  frame_plan plans [$];
  bit [24:0] lane_words [4][$];
  int        lane_tags [4][$];
  int        lane_next [4] = '{0, 0, 0, 0};
  int        lane_skew [4] = '{0, 0, 0, 0};
  int        marker_lane = -1;
  real       lane_reset_ns = 100.0;
  realtime   event_time = 0;
  int        event_count = 0;

  task automatic lane_step(int l);
    bit [24:0] word;
    int tag;
    if (lane_words[l].size() == 0) lane_refill(l);
    word = lane_words[l].pop_front();
    tag = lane_tags[l].pop_front();
    lane_data[l] = word;
    if (lane_burst_left[l] > 0) lane_burst_left[l]--;
    if (tag >= 0) lane_word_event(l, tag / 1024, tag % 1024);
  endtask

  function automatic void lane_refill(int l);
    frame_plan p;
    bit [24:0] word;
    if (lane_next[l] < plans.size()) begin
      p = plans[lane_next[l]];
      if (p.start_time == 0 || $realtime >= p.start_time + lane_skew[l] * 25.0) begin
        for (int w = 0; w < p.words; w++) begin
          word = {1'b0, p.data.lane_word(l, w)};
          if (w == 0 && l != p.drop_marker_lane) word[24] = 1'b1;
          if (l == p.extra_marker_lane && w == p.extra_marker_word) word[24] = 1'b1;
          lane_words[l].push_back(word);
          lane_tags[l].push_back(p.data.id * 1024 + w);
        end
        for (int i = 0; i < p.idle_after; i++) begin
          lane_words[l].push_back({1'b0, 24'(random.next())});
          lane_tags[l].push_back(-1);
        end
        lane_next[l]++;
        return;
      end
    end
    lane_words[l].push_back({l == marker_lane, 24'(random.next())});
    lane_tags[l].push_back(-1);
  endfunction

  task automatic lane_word_event(int l, int id, int word);
    frame_plan p;
    p = plans[id];
    if (word == 0) begin
      if (p.lanes_started == 0) p.first_time = $realtime;
      p.lanes_started++;
      if (p.lanes_started == 4) frame_marked(p, $realtime + lane_period[l] / 2.0);
    end
    if (word == p.words - 1) begin
      p.lanes_done++;
      p.last_time = $realtime;
      if (p.lanes_done == 4) frame_received(p);
    end
    if (l == p.burst_lane && word == p.burst_word) lane_burst_left[l] = 200;
    if (l == p.event_lane && word == p.event_word && p.reset_lane >= 0) begin
      event_time = $realtime;
      event_count++;
      fork
        begin
          #(p.reset_delay);
          lane_reset_pulse(p.reset_lane, lane_reset_ns);
        end
      join_none
    end
  endtask

  task automatic lane_reset_pulse(int l, real length_ns);
    lane_rst_n[l] = 1'b0;
    #(length_ns);
    lane_rst_n[l] = 1'b1;
  endtask

  function automatic bit lanes_idle();
    for (int l = 0; l < 4; l++) begin
      if (lane_next[l] != plans.size()) return 0;
      if (lane_words[l].size() > 1) return 0;
    end
    return 1;
  endfunction

  task automatic wait_lanes_idle();
    int guard;
    guard = 0;
    while (!lanes_idle()) begin
      #(25.0);
      guard++;
      if (guard > 200000) begin
        fail("lanes never finished their frames");
        return;
      end
    end
  endtask

  task automatic wait_frame_sent(int id);
    int guard;
    guard = 0;
    while (plans[id].lanes_done < 4) begin
      #(25.0);
      guard++;
      if (guard > 200000) begin
        fail($sformatf("frame %0d was never sent", id));
        return;
      end
    end
  endtask

  // frames
  function automatic frame_plan make_frame(int shape);
    frame_data f;
    frame_plan p;
    int amplitude;
    int value;
    f = new(plans.size());
    for (int ch = 0; ch < 16; ch++) begin
      amplitude = random.range(100, 2047);
      for (int n = 0; n < 128; n++) begin
        if (shape == 1) amplitude = (n < 12) ? 24 : ((n * 24 > 2047) ? 2047 : n * 24);
        value = random.range(-amplitude, amplitude);
        if (random.chance(1)) value = random.chance(50) ? 2047 : -2048;
        if (value > 2047) value = 2047;
        if (value < -2048) value = -2048;
        f.sample[ch][n] = value;
      end
    end
    model.filter_frame(f);
    p = new(f);
    return p;
  endfunction

  // sets that frames without firing will make, counted as they are
  // committed, and the header counts that each frame leaves behind it
  int         build_avg = 1;
  int         build_sets = 0;
  int         build_partial [$];
  int         build_restarts = 0;
  int         build_overflows = 0;
  int         build_markers = 0;

  function automatic void commit(frame_plan p);
    if (p.start_time == 0 && lanes_idle()) p.start_time = $realtime + 100.0;
    plans.push_back(p);
    build_restarts += p.restarts;
    build_overflows += p.overflows;
    build_markers += p.marker_errors;
    p.counts = {8'(build_markers), 8'(build_overflows), 8'h00, 8'(build_restarts)};
    if (p.restarts > 0) build_partial.delete();
    if (p.taken == 1) begin
      build_partial.push_back(p.data.id);
      if (build_partial.size() == build_avg) begin
        build_sets++;
        build_partial.delete();
      end
    end
  endfunction

  // expected sets, decided as the frames arrive: each frame is tagged with
  // the firings logged before its marker and passed to the set rules
  firing_log     fire_log;
  set_builder    sets = new();
  int            model_sets = 0;
  int            model_first [int];
  int            model_length [int];
  bit [31:0]     model_counts [int];
  acq_settings_t model_cfg [int];
  int            model_fired_frames = 0;
  int            model_set_slots [$];

  // commit count clean frames; the first starts after a short gap on idle lanes
  task automatic send_frames(int count, int shape);
    frame_plan p;
    wait_lanes_idle();
    for (int i = 0; i < count; i++) begin
      p = make_frame(shape);
      commit(p);
    end
  endtask

  // result stream
  bit [31:0] record_words [$];
  int        record_length = 0;
  bit        record_skip = 0;
  bit        stall_pending = 0;
  bit [31:0] stall_data = 0;
  bit        stall_last = 0;
  int        ready_mode = 0;
  int        ready_low_left = 0;
  longint    last_valid_cycle = 0;
  bit        run_open = 0;
  bit        tolerant = 0;
  bit        allow_drops = 0;
  int        run_records = 0;
  longint    last_set = -1;
  int        tolerant_next = 0;
  int        matched_last_frame = -1;
  int        tolerant_restarts = 0;
  bit        slot_sets = 0;
  int        slot_next = 0;
  int        one_slot_sets = 0;
  int        mixed_sets = 0;
  int        records_cut = 0;
  int        records_total = 0;

  // sequencer starts counted by the bench, and the start of each answered
  // firing, so that a record can be held to the frames of one start
  int        seq_starts = 0;
  int        plan_start [int];

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          return 1'b0;
        end
        if (random.range(0, 1499) == 0) begin
          ready_low_left = random.range(300, 3000);
          return 1'b0;
        end
        return random.chance(70);
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void expected_record(int first, int count, bit [31:0] set_number, bit [31:0] counts,
                                          acq_settings_t settings, output bit [31:0] words [$]);
    frame_data frames [$];
    set_data s;
    for (int i = 0; i < count; i++) frames.push_back(plans[first + i].data);
    s = model.accumulate(frames);
    model.compress(s, settings, set_number, counts, 16'd0, words);
  endfunction

  function automatic void frames_record(int ids [$], bit [31:0] set_number, bit [31:0] counts,
                                        acq_settings_t settings, output bit [31:0] words [$]);
    frame_data frames [$];
    set_data s;
    foreach (ids[i]) frames.push_back(plans[ids[i]].data);
    s = model.accumulate(frames);
    model.compress(s, settings, set_number, counts, 16'd0, words);
  endfunction

  function automatic int count_mismatches(bit [31:0] got [$], bit [31:0] expected [$], bit report, int skip);
    int mismatches;
    mismatches = 0;
    if (got.size() != expected.size()) begin
      if (report) fail($sformatf("record of %0d words, expected %0d", got.size(), expected.size()));
      return 1 + got.size();
    end
    foreach (got[i]) begin
      if (i == skip) continue;
      if (got[i] != expected[i]) begin
        mismatches++;
        if (report && mismatches <= 4)
          fail($sformatf("record set %0d word %0d: got %08h, expected %08h", got[1], i, got[i], expected[i]));
      end
    end
    if (report && mismatches > 4) fail($sformatf("record set %0d: %0d words differ in all", got[1], mismatches));
    return mismatches;
  endfunction

  function automatic int start_of(int id);
    return plan_start.exists(id) ? plan_start[id] : -1;
  endfunction

  // frames of consecutive firings of one slot and one sequencer start, none
  // of them damaged on the lanes
  function automatic bit one_slot(int ids [$]);
    foreach (ids[i]) begin
      if (plans[ids[i]].taken == 0 || plans[ids[i]].slot != plans[ids[0]].slot) return 0;
      if (plans[ids[i]].firing != plans[ids[0]].firing + i) return 0;
      if (start_of(ids[i]) != start_of(ids[0])) return 0;
    end
    return 1;
  endfunction

  function automatic string frame_names(int ids [$]);
    string names;
    names = "";
    foreach (ids[i])
      names = {names, (i == 0) ? "" : ", ", $sformatf("firing %0d (slot %0d repeat %0d, start %0d)",
                                                       plans[ids[i]].firing, plans[ids[i]].slot,
                                                       plans[ids[i]].repeat_index, start_of(ids[i]))};
    return names;
  endfunction

  // the slot of a record, found from its data alone: the record must equal
  // the set that avg_count frames of one slot give, with the counts word
  // aside; failing that, the frames that it does hold are looked for among
  // frames taken in a row, and named. Returns -1 for a mixed or unknown set.
  function automatic int slot_of_set(bit [31:0] words [$]);
    bit [31:0] expected [$];
    int ids [$];
    int count;
    count = cfg.avg_count;

    for (int f = slot_next; f + count <= plans.size() && f < slot_next + 8 * count; f++) begin
      ids.delete();
      for (int i = 0; i < count; i++) ids.push_back(f + i);
      if (!one_slot(ids)) continue;
      frames_record(ids, words[1], words[2], cfg, expected);
      if (count_mismatches(words, expected, 0, 2) == 0) begin
        slot_next = f + count;
        one_slot_sets++;
        $display("set %0d holds %s", words[1], frame_names(ids));
        return plans[f].slot;
      end
    end

    for (int f = slot_next; f < plans.size() && f < slot_next + 8 * count; f++) begin
      ids.delete();
      for (int i = f; i < plans.size() && ids.size() < count; i++) if (plans[i].taken != 0) ids.push_back(i);
      if (ids.size() < count) break;
      frames_record(ids, words[1], words[2], cfg, expected);
      if (count_mismatches(words, expected, 0, 2) == 0) begin
        slot_next = ids[count - 1] + 1;
        mixed_sets++;
        fail($sformatf("set %0d mixes slots or sequencer starts: %s", words[1], frame_names(ids)));
        return -1;
      end
    end
    fail($sformatf("set %0d equals no %0d frames taken in a row from frame %0d on", words[1], count, slot_next));
    return -1;
  endfunction

  function automatic void check_record(bit [31:0] words [$]);
    bit [31:0] expected [$];
    bit [31:0] counts;
    longint set_number;
    int dropped;
    int first;
    int found;
    bit [15:0] not_ready;

    records_total++;
    set_number = words[1];
    not_ready = words[3][15:0];
    if (int'(not_ready) > max_not_ready) max_not_ready = not_ready;
    if (!header_seen) begin
      header_seen = 1;
      first_header_time = $realtime;
      first_header_set = set_number;
    end
    last_header_time = $realtime;
    last_header_set = set_number;

    if (!run_open) begin
      fail($sformatf("record of set %0d outside a run", set_number));
      return;
    end
    if (last_set >= 0 && set_number <= last_set) fail($sformatf("set number %0d after %0d", set_number, last_set));
    dropped = int'(set_number) - run_records;
    if (!allow_drops && dropped != 0) fail($sformatf("set %0d arrived with %0d sets missing", set_number, dropped));

    if (!tolerant) begin
      if (!model_first.exists(int'(set_number))) begin
        fail($sformatf("record of set %0d, which the frames sent do not make", set_number));
      end else begin
        first = model_first[int'(set_number)];
        counts = model_counts[int'(set_number)];
        counts[15:8] = 8'(dropped);
        expected_record(first, model_length[int'(set_number)], 32'(set_number), counts,
                        model_cfg[int'(set_number)], expected);
        if (words[3][27:18] != expected[3][27:18])
          fail($sformatf("set %0d: header slot %0d and fired %0d, expected slot %0d and fired %0d", set_number,
                         words[3][26:18], words[3][27], expected[3][26:18], expected[3][27]));
        void'(count_mismatches(words, expected, 1, -1));
      end
      if (slot_sets) void'(slot_of_set(words));
    end else begin
      // after a realignment the first frame taken may be either of two
      found = -1;
      for (int f = tolerant_next; f < plans.size() && f < tolerant_next + 4; f++) begin
        if (plans[f].taken == 0 || plans[f].lanes_done < 4) continue;
        expected_record(f, 1, 32'(set_number), words[2], cfg, expected);
        if (count_mismatches(words, expected, 0, 2) == 0) begin
          found = f;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("record of set %0d equals no whole frame from frame %0d on", set_number, tolerant_next));
      end else begin
        tolerant_next = found + 1;
        matched_last_frame = found;
        if (words[2][31:24] != 0 || words[2][15:8] != 8'(dropped))
          fail($sformatf("set %0d counts %08h, expected no marker error and %0d dropped", set_number, words[2], dropped));
        if (int'(words[2][7:0]) < (tolerant_restarts % 256))
          fail($sformatf("set %0d restarts %0d, at least %0d expected", set_number, words[2][7:0], tolerant_restarts));
      end
    end
    if (not_ready != 0) fail($sformatf("set %0d: %0d not-ready cycles, model has 0", set_number, not_ready));
    run_records++;
    last_set = set_number;
  endfunction

  function automatic void accept_word(bit [31:0] data, bit last);
    if (record_skip) begin
      if (last) record_skip = 0;
      return;
    end
    if (record_words.size() == 0) begin
      if (data[31:16] != 16'hACA5 || !(data[15:0] inside {16'd1060, 16'd548, 16'd292, 16'd164})) begin
        fail($sformatf("record starts with %08h, not a header", data));
        record_skip = !last;
        return;
      end
      record_length = data[15:0];
    end
    record_words.push_back(data);
    if (record_words.size() == record_length) begin
      if (!last) fail($sformatf("res_last missing on word %0d of set %0d", record_length - 1, record_words[1]));
      check_record(record_words);
      record_words.delete();
    end else if (last) begin
      fail($sformatf("res_last on word %0d of a %0d-word record", record_words.size() - 1, record_length));
      record_words.delete();
    end
  endfunction

  // sequencer state
  longint       cycle = 0;
  bit           checks_on = 0;
  bit           trigger_request = 0;
  bit           trigger_before = 0;
  bit           fire_pending = 0;
  longint       fire_edge = 0;
  bit [15:0]    fire_enables = 0;
  bit [127:0]   fire_slot = 0;
  bit [127:0]   armed_slot = 0;
  int           armed_index = 0;
  bit           armed_before = 0;
  bit [159:0]   tx_before = 0;
  longint       window_end = 0;
  longint       seq_start_cycle = 0;
  bit           seq_run_model = 0;
  bit           seq_stopping = 0;
  int           missed_model = 0;
  int           firings_model = 0;
  int           firings_total = 0;
  int           slot_model = 0;
  bit           arm_late_reported = 0;
  longint       last_fire_cycle = -1;
  longint       last_missed_cycle = -1;
  longint       last_arm_cycle = -1;
  holdoff_model holdoff = new();
  sequence_model slot_order = new();
  bit [127:0]   table_copy [512];
  int           reg_rx_window = 0;
  int           reg_rep = 0;
  int           reg_xt = 0;
  int           reg_xt_distance = 0;
  int           reg_start = 0;
  int           reg_end = 0;
  bit           reg_loop = 0;
  bit [31:0]    reg_ctrl = 0;
  int           reg_avg = 4;

  // A frame start or a firing at a set boundary while a write of avg_count
  // is in flight may take either value, so the bench cannot model it.
  bit           avg_write_open = 0;
  int           avg_write_value = 0;
  realtime      avg_write_start = 0;
  realtime      last_marker_time = -1.0e9;

  // a firing while a write that sets seq_run is in flight may or may not be
  // the first after the start
  bit           seq_start_open = 0;

  function automatic bit avg_changing();
    return avg_write_open && ((avg_write_value == 0) ? 1 : avg_write_value) != ((reg_avg == 0) ? 1 : reg_avg);
  endfunction

  // front end: every firing is answered by one frame, whose marker reaches
  // the last lane frontend_latency cycles after the firing
  bit           frontend_on = 0;
  int           frontend_latency = 100;
  int           frontend_shape = 0;
  int           frontend_firing = 0;
  int           fault_firing = -1;
  bit           fault_lane_reset = 0;

  // more faults by firing: a stray marker on lane 3, or a marker lost on
  // lane 2, so that the markers held on the other lanes time out
  localparam int FAULT_STRAY = 1;
  localparam int FAULT_TIMEOUT = 2;
  int           fault_at [int];
  bit           frontend_left_out [int];

  int           frontend_latency_of [int];

  function automatic void frontend_answer(int slot, int repeat_index, realtime fire_time);
    frame_plan p;
    int latest;
    int latency;
    if (frontend_left_out.exists(frontend_firing)) begin
      frontend_firing++;
      return;
    end
    latency = frontend_latency_of.exists(frontend_firing) ? frontend_latency_of[frontend_firing] : frontend_latency;
    latest = 0;
    for (int l = 0; l < 4; l++) if (lane_skew[l] > latest) latest = lane_skew[l];
    if (frontend_shape == 2) p = echo_frame(slot, repeat_index, frontend_firing);
    else p = make_frame(frontend_shape);
    p.slot = slot;
    p.repeat_index = repeat_index;
    p.firing = frontend_firing;
    plan_start[p.data.id] = seq_starts;
    p.start_time = fire_time + latency * core_period - latest * 25.0 - 12.5;
    if (frontend_firing == fault_firing && fault_lane_reset) begin
      p.event_lane = 2;
      p.event_word = 120;
      p.reset_lane = 2;
      p.taken = 0;
      p.restarts = 1;
    end else if (fault_at.exists(frontend_firing) && fault_at[frontend_firing] == FAULT_TIMEOUT) begin
      p.drop_marker_lane = 2;
      p.taken = 0;
      p.restarts = 1;
    end else if (frontend_firing == fault_firing || fault_at.exists(frontend_firing)) begin
      p.extra_marker_lane = 3;
      p.extra_marker_word = 60;
      p.taken = 0;
      p.marker_errors = 1;
      p.restarts = 2;
    end
    frontend_firing++;
    commit(p);
  endfunction

  function automatic bit window_running_now();
    return last_fire_cycle >= 0 && cycle <= window_end;
  endfunction

  function automatic void frame_marked(frame_plan p, realtime marker_time);
    frame_tag_t tag;
    bit uncertain;
    if (!run_open || tolerant || !reg_ctrl[0] || p.drop_marker_lane >= 0 || p.taken == 2) return;
    tag = fire_log.frame_start(marker_time, uncertain);
    if (uncertain)
      fail($sformatf("frame %0d: a firing falls inside its tag window, so the bench cannot tell its tag", p.data.id));
    if (avg_changing())
      fail($sformatf("frame %0d: avg_count is written as it starts, so the bench cannot tell its set", p.data.id));
    last_marker_time = marker_time;
    p.data.tag = tag;
    p.modelled = 1;
    if (tag.firings != 0) model_fired_frames++;
    void'(sets.frame_start(p.data.id, tag, reg_avg));
  endfunction

  function automatic void frame_received(frame_plan p);
    int frames [$];
    frame_tag_t tag;
    if (!run_open || tolerant) return;
    if (p.restarts > 0 || p.taken == 0) begin
      sets.restart();
      return;
    end
    if (!p.modelled || !sets.frame_end(frames, tag)) return;
    for (int i = 1; i < frames.size(); i++)
      if (frames[i] != frames[0] + i) fail($sformatf("bench: set %0d holds frames out of order", model_sets));
    model_first[model_sets] = frames[0];
    model_length[model_sets] = frames.size();
    model_counts[model_sets] = plans[frames[frames.size() - 1]].counts;
    model_cfg[model_sets] = cfg;
    model_set_slots.push_back((tag.firings != 0) ? tag.slot : -1);
    model_sets++;
  endfunction

  // acq_run rising: no set in progress, and the firing whose window runs counts twice
  function automatic void model_run_start(bit window_running);
    sets.run_start();
    fire_log.run_start(window_running);
    model_sets = 0;
    model_first.delete();
    model_length.delete();
    model_counts.delete();
    model_cfg.delete();
    model_fired_frames = 0;
    model_set_slots.delete();
  endfunction

  // a reset is judged from half a nanosecond after it asserts; a monitor that
  // runs before the fall is recorded skips that sample
  realtime core_reset_time = 0;
  realtime apb_reset_time = 0;
  realtime core_high_seen = 0;
  realtime apb_high_seen = 0;
  always @(negedge core_rst_n) core_reset_time = $realtime;
  always @(negedge presetn) apb_reset_time = $realtime;

  function automatic bit core_reset_settled();
    return core_reset_time >= core_high_seen && $realtime > core_reset_time + 0.5;
  endfunction

  function automatic bit apb_reset_settled();
    return apb_reset_time >= apb_high_seen && $realtime > apb_reset_time + 0.5;
  endfunction

  always @(posedge core_clk) cycle <= cycle + 1;

  // core-clock outputs are sampled mid-cycle, after the edge counted in cycle,
  // and the core-clock inputs for the next edge are applied here as well
  always @(negedge core_clk) begin : core_monitor
    bit ready;
    bit [15:0] expected_fire;
    bit [127:0] due_slot;
    longint earliest;
    bit rising;

    if (core_rst_n) core_high_seen = $realtime;
    if (!checks_on) begin
      tx_trigger = trigger_request;
      trigger_before = trigger_request;
      res_ready = 1'b0;
    end else if (!core_rst_n) begin
      if ((tx_fire != 0 || tx_delay != 0 || tx_mux_sel != 0 || tx_mux_en != 0 || tx_armed || res_valid || res_last ||
           res_data != 0) && core_reset_settled())
        fail("core outputs not at their reset values while core_rst_n is low");
      if (record_words.size() > 0) records_cut++;
      record_words.delete();
      record_skip = 0;
      stall_pending = 0;
      fire_pending = 0;
      seq_run_model = 0;
      armed_before = 0;
      window_end = 0;
      fire_log.core_reset();
      reg_ctrl = 0;
      reg_avg = 4;
      holdoff = new();
      tx_before = 0;
      res_ready = next_ready();
      tx_trigger = trigger_request;
      trigger_before = trigger_request;
    end else if (test_mode) begin
      if (tx_fire != 0 || tx_mux_en != 0 || res_valid) fail("tx_fire, tx_mux_en or res_valid not held low in test mode");
      stall_pending = 0;
      fire_pending = 0;
      res_ready = next_ready();
      tx_trigger = trigger_request;
      trigger_before = trigger_request;
      armed_before = tx_armed;
      tx_before = {tx_delay, tx_mux_sel, tx_before[15:0]};
    end else begin
      // firing
      expected_fire = (fire_pending && cycle == fire_edge) ? fire_enables : 16'h0000;
      if (tx_fire != expected_fire)
        fail($sformatf("tx_fire %04h at edge %0d, expected %04h", tx_fire, cycle, expected_fire));
      if (fire_pending && cycle < fire_edge && !tx_armed) fail($sformatf("tx_armed fell at edge %0d, before t+2", cycle));
      if (fire_pending && cycle == fire_edge) begin
        if (tx_armed) fail($sformatf("tx_armed still 1 at edge %0d, t+2 of a firing", cycle));
        holdoff.fire(fire_slot, cycle, reg_rep, reg_xt, reg_xt_distance);
        window_end = cycle + reg_rx_window;
        if (seq_start_open)
          fail($sformatf("firing at edge %0d while seq_run is being set, so the bench cannot tell %s", cycle,
                         "whether it is the first after the start"));
        if (fire_log.fire($realtime - core_period / 2.0, armed_index, slot_order.fired, reg_avg) && avg_changing())
          fail($sformatf("firing at edge %0d is a set boundary while avg_count is written, so the bench cannot tell %s",
                         cycle, "the spacing"));
        if (frontend_on) frontend_answer(armed_index, slot_order.fired, $realtime - core_period / 2.0);
        slot_order.after_firing(slot_repeat(fire_slot), reg_start, reg_end, reg_loop);
        firings_model++;
        firings_total++;
        slot_model = armed_index;
        last_fire_cycle = cycle;
        arm_late_reported = 0;
        fire_pending = 0;
      end

      // arming
      rising = tx_armed && !armed_before;
      if (rising) begin
        last_arm_cycle = cycle;
        if (!seq_run_model || !slot_order.active) begin
          fail($sformatf("tx_armed rose at edge %0d with no slot due", cycle));
        end else begin
          due_slot = table_copy[slot_order.slot];
          if (tx_mux_en != slot_enables(due_slot) || tx_mux_sel != slot_mux_sel(due_slot) || tx_delay != due_slot[95:0])
            fail($sformatf("slot %0d armed at edge %0d with en %04h sel %012h delay %024h, expected %04h %012h %024h",
                           slot_order.slot, cycle, tx_mux_en, tx_mux_sel, tx_delay, slot_enables(due_slot),
                           slot_mux_sel(due_slot), due_slot[95:0]));
          earliest = max2(window_end, holdoff.earliest_arm(due_slot));
          if (cycle < earliest)
            fail($sformatf("slot %0d armed at edge %0d, before edge %0d that its window and hold-offs allow",
                           slot_order.slot, cycle, earliest));
          armed_slot = due_slot;
          armed_index = slot_order.slot;
          slot_model = slot_order.slot;
        end
      end else if ({tx_delay, tx_mux_sel, tx_mux_en} != tx_before) begin
        fail($sformatf("tx_delay, tx_mux_sel or tx_mux_en changed at edge %0d without a slot being armed", cycle));
      end

      // a due slot must arm soon after it is allowed
      if (seq_run_model && slot_order.active && !tx_armed && !fire_pending && !arm_late_reported && !seq_stopping) begin
        earliest = max2(max2(window_end, holdoff.earliest_arm(table_copy[slot_order.slot])), seq_start_cycle);
        if (cycle > earliest + ARM_LIMIT) begin
          fail($sformatf("slot %0d allowed from edge %0d is still not armed at edge %0d", slot_order.slot, earliest, cycle));
          arm_late_reported = 1;
        end
      end

      // result stream
      if (res_valid) last_valid_cycle = cycle;
      if (stall_pending) begin
        if (!res_valid) fail($sformatf("res_valid fell at edge %0d without a transfer", cycle));
        else if (res_data != stall_data || res_last != stall_last)
          fail($sformatf("res_data or res_last changed at edge %0d while stalled", cycle));
      end
      ready = next_ready();
      res_ready = ready;
      if (res_valid && ready) accept_word(res_data, res_last);
      stall_pending = res_valid && !ready;
      stall_data = res_data;
      stall_last = res_last;

      // trigger for the next edge; tx_armed now is what that edge samples
      tx_trigger = trigger_request;
      if (trigger_request && !trigger_before) begin
        if (tx_armed && !fire_pending) begin
          fire_pending = 1;
          fire_edge = cycle + 3;
          fire_enables = tx_mux_en;
          fire_slot = armed_slot;
        end else begin
          missed_model++;
          last_missed_cycle = cycle + 1;
        end
      end
      trigger_before = trigger_request;
      armed_before = tx_armed;
      tx_before = {tx_delay, tx_mux_sel, tx_mux_en};
    end
  end

  // APB side: outputs idle outside a transfer, reset values, test-mode gate
  bit apb_busy = 0;

  always @(negedge apb_clk_used) begin
    if (presetn) apb_high_seen = $realtime;
    if (checks_on) begin
      if (test_mode) begin
        if (irq) fail("irq not held low in test mode");
        if (!core_rst_n && core_reset_settled() && (pready || pslverr))
          fail($sformatf("pready %0d, pslverr %0d while core_rst_n is low in test mode", pready, pslverr));
      end else if (!presetn) begin
        if ((pready || pslverr || irq) && apb_reset_settled())
          fail($sformatf("pready %0d, pslverr %0d, irq %0d, %0.1f ns after presetn fell", pready, pslverr, irq,
                         $realtime - apb_reset_time));
      end else if (!apb_busy) begin
        if (pready || pslverr) fail("pready or pslverr outside an access phase");
      end
    end
  end

  // APB master: one process does every access, so that callers stay small
  localparam int APB_RAW = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_READ = 2;
  localparam int APB_CHECK = 3;
  localparam int APB_REFUSED = 4;

  bit        apb_request = 0;
  int        apb_kind = 0;
  bit        apb_write_bit = 0;
  bit [13:0] apb_address = 0;
  bit [31:0] apb_wdata = 0;
  bit [31:0] apb_expected = 0;
  bit [31:0] apb_mask = 0;
  bit        apb_zero = 0;
  string     apb_what = "";
  bit [31:0] apb_rdata = 0;
  bit        apb_error = 0;
  bit        apb_done = 0;

  function automatic bit apb_reset_free();
    return presetn || test_mode;
  endfunction

  task automatic apb_idle();
    psel = 0;
    penable = 0;
    apb_busy = 0;
  endtask

  // bench copies of what a completed write changes
  task automatic note_write(bit [13:0] address, bit [31:0] data);
    int word;
    if (address == CTRL) reg_ctrl = data & 32'h7;
    if (address == AVG) reg_avg = data[7:0];
    if (address == SLOTS) begin
      reg_start = data[8:0];
      reg_end = data[24:16];
    end
    if (address == RX_WINDOW) reg_rx_window = data[15:0];
    if (address == REP_HOLDOFF) reg_rep = data[15:0];
    if (address == XT_HOLDOFF) reg_xt = data[15:0];
    if (address == XT_DISTANCE) reg_xt_distance = data[3:0];
    if (address >= COEF && address < COEF + 14'h40) model.coef[(address - COEF) / 4] = int'($signed(data[15:0]));
    if (address >= GAIN && address < GAIN + 14'h800) model.gain[(address - GAIN) / 4] = data;
    if (address >= TABLE) begin
      word = (address - TABLE) / 4;
      table_copy[word / 4][32 * (word % 4) +: 32] = data;
    end
  endtask

  initial begin : apb_master
    int waits;
    bit abort;
    bit seq_rises;
    bit seq_falls;
    bit acq_rises;
    bit window_before;
    forever begin
      wait (apb_request);
      apb_rdata = 0;
      apb_error = 0;
      apb_done = 0;
      seq_rises = 0;
      seq_falls = 0;
      if (apb_write_bit && apb_address == AVG) begin
        avg_write_open = 1;
        avg_write_value = apb_wdata[7:0];
        avg_write_start = $realtime;
      end
      acq_rises = apb_kind == APB_WRITE && apb_address == CTRL && apb_wdata[0] && !reg_ctrl[0];
      window_before = window_running_now();
      if (apb_kind == APB_WRITE && apb_address == CTRL) begin
        seq_rises = apb_wdata[1] && !reg_ctrl[1];
        seq_falls = !apb_wdata[1] && reg_ctrl[1];
        seq_stopping = seq_falls;
        reg_loop = apb_wdata[2];
        if (seq_rises) begin
          seq_starts++;
          fire_log.seq_start();
          seq_start_open = 1;
          slot_order.start(reg_start, reg_end, apb_wdata[2]);
          seq_run_model = 1;
          missed_model = 0;
          firings_model = 0;
          arm_late_reported = 0;
          seq_start_cycle = cycle + 100000;
        end
      end

      @(negedge apb_clk_used);
      if (apb_reset_free()) begin
        apb_busy = 1;
        psel = 1;
        penable = 0;
        pwrite = apb_write_bit;
        paddr = apb_address;
        pwdata = apb_wdata;
        if (pready || pslverr) fail($sformatf("pready or pslverr in the setup phase of an access to %04h", apb_address));
        @(negedge apb_clk_used);
        if (!apb_reset_free()) begin
          apb_idle();
        end else begin
          penable = 1;
          if (pready) fail($sformatf("pready in the first cycle of the access phase, access to %04h", apb_address));
          waits = 0;
          abort = 0;
          while (!pready && !abort) begin
            @(negedge apb_clk_used);
            if (!apb_reset_free()) begin
              abort = 1;
            end else begin
              waits++;
              if (waits > 1000) begin
                fail($sformatf("APB access to %04h never completed", apb_address));
                abort = 1;
              end
            end
          end
          if (abort) begin
            apb_idle();
          end else begin
            apb_rdata = prdata;
            apb_error = pslverr;
            apb_done = 1;
            @(negedge apb_clk_used);
            psel = 0;
            penable = 0;
            if (pready) fail($sformatf("pready longer than one cycle, access to %04h", apb_address));
            apb_busy = 0;
          end
        end
      end

      case (apb_kind)
        APB_WRITE: begin
          if (!apb_done || apb_error) begin
            fail($sformatf("write of %08h to %04h: %s", apb_wdata, apb_address, apb_done ? "refused" : "not completed"));
          end else begin
            if (apb_address == AVG && avg_changing() && run_open && reg_ctrl[0] &&
                last_marker_time + 64.0 * core_period >= avg_write_start)
              fail("avg_count written as a frame starts, so the bench cannot tell its set");
            note_write(apb_address, apb_wdata);
            if (acq_rises) begin
              if (window_running_now() != window_before)
                fail("acq_run set at the edge of a receive window, so the bench cannot tell how the firing counts");
              model_run_start(window_before);
            end
            if (seq_rises) seq_start_cycle = cycle;
            if (seq_falls) seq_run_model = 0;
          end
          seq_stopping = 0;
        end
        APB_READ, APB_CHECK: begin
          if (!apb_done || apb_error)
            fail($sformatf("read of %04h: %s", apb_address, apb_done ? "refused" : "not completed"));
          else if (apb_kind == APB_CHECK && (apb_rdata & apb_mask) != (apb_expected & apb_mask))
            fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", apb_what, apb_address, apb_rdata,
                           apb_expected, apb_mask));
        end
        APB_REFUSED: begin
          if (!apb_done) fail($sformatf("%s: access to %04h not completed", apb_what, apb_address));
          else if (!apb_error) fail($sformatf("%s: access to %04h not refused", apb_what, apb_address));
          else if (apb_zero && !apb_write_bit && apb_rdata != 0)
            fail($sformatf("%s: refused read of %04h returned %08h", apb_what, apb_address, apb_rdata));
        end
        default: ;
      endcase
      avg_write_open = 0;
      seq_start_open = 0;
      apb_request = 0;
    end
  end

  task automatic apb_run(int kind, bit write, bit [13:0] address, bit [31:0] wdata, bit [31:0] expected,
                         bit [31:0] mask, bit zero, string what);
    apb_kind = kind;
    apb_write_bit = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_expected = expected;
    apb_mask = mask;
    apb_zero = zero;
    apb_what = what;
    apb_request = 1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input bit [13:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done);
    apb_run(APB_RAW, write, address, wdata, 0, 0, 0, "");
    rdata = apb_rdata;
    error = apb_error;
    done = apb_done;
  endtask

  task automatic apb_write(bit [13:0] address, bit [31:0] data);
    apb_run(APB_WRITE, 1, address, data, 0, 0, 0, "");
  endtask

  task automatic apb_read(bit [13:0] address, output bit [31:0] data);
    apb_run(APB_READ, 0, address, 0, 0, 0, 0, "");
    data = apb_rdata;
  endtask

  task automatic apb_check(bit [13:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    apb_run(APB_CHECK, 0, address, 0, expected, mask, 0, what);
  endtask

  task automatic apb_refused(bit write, bit [13:0] address, bit [31:0] wdata, bit zero_data, string what);
    apb_run(APB_REFUSED, write, address, wdata, 0, 0, zero_data, what);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_status_clear(int bit_index, int limit);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      apb_read(STATUS, data);
      if (!data[bit_index]) return;
      wait_cycles(50);
    end
    fail($sformatf("STATUS bit %0d stays 1", bit_index));
  endtask

  // set-up
  task automatic power_on_reset(real core_ns, real lane_ns, real apb_ns);
    core_rst_n = 0;
    lane_rst_n = 4'h0;
    presetn = 0;
    fork
      begin
        #(core_ns);
        core_rst_n = 1;
      end
      begin
        #(lane_ns);
        lane_rst_n = 4'hF;
      end
      begin
        #(apb_ns);
        presetn = 1;
      end
    join
    checks_on = 1;
    repeat (8) @(posedge pclk);
    wait_cycles(16);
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

  task automatic program_coefs();
    int value;
    for (int i = 0; i < model.coef_count(); i++) begin
      value = random.range(-9000, 9000);
      if (i == model.coef_count() - 1) value = random.range(12000, 32767);
      apb_write(COEF + 14'(4 * i), {16'h0000, 16'(value)});
    end
  endtask

  // kind 0 flat unity gain, 1 random curve with slopes and clamping,
  // 2 like 1 with segment 0 far from its neighbours
  task automatic program_gain(int kind);
    bit [15:0] g;
    bit [15:0] s;
    for (int ch = 0; ch < 16; ch++) begin
      for (int k = 0; k < 32; k++) begin
        if (kind == 0) begin
          g = 16'h1000;
          s = 0;
        end else begin
          g = 16'(random.range(512, 12000));
          s = 16'(random.range(-600, 600));
          if (random.chance(4)) begin
            g = 16'hFF00;
            s = 16'h0400;
          end
          if (random.chance(4)) begin
            g = 16'h0100;
            s = 16'hFC00;
          end
          if (kind == 2 && k == 0) begin
            g = 16'h0400;
            s = 16'h0000;
          end
          if (kind == 2 && k > 0 && k < 4) begin
            g = 16'h6000;
            s = 16'h0000;
          end
        end
        apb_write(GAIN + 14'(4 * (32 * ch + k)), {s, g});
      end
    end
  endtask

  function automatic bit [127:0] random_slot(int aperture, int repeat_count);
    bit [127:0] slot;
    for (int i = 0; i < 4; i++) slot[32 * i +: 32] = random.next();
    slot[111:96] = 16'(random.next()) | 16'h0001;
    slot[118:112] = 7'(aperture);
    slot[126:119] = 8'(repeat_count);
    return slot;
  endfunction

  task automatic write_slot(int index, bit [127:0] slot);
    for (int i = 0; i < 4; i++) apb_write(TABLE + 14'(16 * index + 4 * i), slot[32 * i +: 32]);
  endtask

  function automatic acq_settings_t make_settings(int avg_count, int dec_code);
    acq_settings_t c;
    c.avg_count = (avg_count == 0) ? 1 : avg_count;
    c.dec_code = dec_code;
    c.ascan_shift = random.range(4, 9);
    c.peak_start = random.range(0, 40);
    c.peak_end = random.range(60, 127);
    c.tof_start = random.range(0, 30);
    c.tof_end = random.range(40, 127);
    c.tof_threshold = 32'(random.range(1000, 60000) * c.avg_count);
    return c;
  endfunction

  // settings of a run, written before acq_run is set
  task automatic prepare_run(acq_settings_t c, bit tolerant_mode, bit drops);
    wait_lanes_idle();
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'(c.avg_count)});
    apb_write(ASCAN, c.ascan_shift);
    apb_write(PEAK_GATE, {9'd0, 7'(c.peak_end), 9'd0, 7'(c.peak_start)});
    apb_write(TOF_GATE, {9'd0, 7'(c.tof_end), 9'd0, 7'(c.tof_start)});
    apb_write(TOF_THRESHOLD, c.tof_threshold);
    cfg = c;
    build_avg = c.avg_count;
    build_sets = 0;
    build_partial.delete();
    build_restarts = 0;
    build_overflows = 0;
    build_markers = 0;
    tolerant = tolerant_mode;
    allow_drops = drops;
    run_records = 0;
    last_set = -1;
    tolerant_next = plans.size();
    tolerant_restarts = 0;
    slot_sets = 0;
    slot_next = plans.size();
    run_open = 1;
  endtask

  task automatic start_run(acq_settings_t c, bit tolerant_mode, bit drops);
    prepare_run(c, tolerant_mode, drops);
    apb_write(CTRL, reg_ctrl | 32'h1);
    wait_cycles(60);
  endtask

  task automatic wait_records(int count, int limit_cycles);
    longint start;
    start = cycle;
    while (run_records < count) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d of %0d records after %0d cycles", run_records, count, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_records_written(int count);
    bit [31:0] data;
    for (int i = 0; i < 200; i++) begin
      apb_read(RECORDS, data);
      if (data >= count) return;
      wait_cycles(20);
    end
    fail($sformatf("RECORDS never reached %0d", count));
  endtask

  task automatic wait_result_idle(int idle_cycles, int limit_cycles);
    longint start;
    start = cycle;
    while (cycle - last_valid_cycle < idle_cycles || record_words.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail("result stream never fell idle");
        return;
      end
    end
  endtask

  // stop a run whose frames are all sent, and hold the counters to the frames
  task automatic stop_run(bit check_counts);
    bit [31:0] data;
    wait_lanes_idle();
    if (!allow_drops && !tolerant) wait_records(model_sets, 20000);
    ready_mode = 0;
    wait_result_idle(1500, 100000);
    apb_write(CTRL, reg_ctrl & ~32'h1);
    wait_status_clear(0, 100);
    wait_result_idle(200, 20000);
    run_open = 0;
    if (check_counts) begin
      apb_read(SET_COUNT, data);
      if (!tolerant && data != model_sets) fail($sformatf("SET_COUNT %0d, expected %0d", data, model_sets));
      if (tolerant && data != run_records) fail($sformatf("SET_COUNT %0d with %0d records", data, run_records));
      apb_check(RECORDS, run_records, 32'hFFFF_FFFF, "records written");
      apb_check(DROPPED_SETS, tolerant ? 0 : model_sets - run_records, 32'hFFFF, "dropped sets");
      if (!tolerant) begin
        apb_check(RESTARTS, build_restarts, 32'hFFFF, "restarts");
        apb_check(OVERFLOWS, build_overflows, 32'hFFFF, "overflows");
        apb_check(MARKER_ERRORS, build_markers, 32'hFFFF, "marker errors");
        apb_check(SKIPPED_FRAMES, sets.skipped_frames, 32'hFFFF_FFFF, "skipped frames");
        apb_check(BROKEN_SETS, sets.broken_sets, 32'hFFFF_FFFF, "broken sets");
        apb_read(FIRE_LATENCY, data);
        if (!fire_log.latency_allowed(data))
          fail($sformatf("FIRE_LATENCY %0d to %0d, the bench's front end allows %0.1f to %0.1f", data[15:0],
                         data[31:16], fire_log.latency_low, fire_log.latency_high));
        if (model_fired_frames == 0 && build_sets != model_sets)
          fail($sformatf("bench: %0d sets counted from the frames committed, %0d from the frames received",
                         build_sets, model_sets));
      end
    end
  endtask

  task automatic basic_setup(int gain_kind);
    program_coefs();
    program_gain(gain_kind);
  endtask

  // triggers
  bit trigger_stop = 0;

  task automatic trigger_pulse();
    @(posedge core_clk);
    trigger_request = 1;
    wait_cycles(2);
    trigger_request = 0;
    wait_cycles(2);
  endtask

  task automatic periodic_trigger(int period);
    while (!trigger_stop) begin
      trigger_pulse();
      wait_cycles(period - 4);
    end
  endtask

  task automatic wait_armed(int limit);
    longint start;
    start = cycle;
    while (!tx_armed) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("no slot armed");
        return;
      end
    end
  endtask

  // fire the armed slot and return once the strobe is out
  task automatic fire_armed(int limit);
    int count_before;
    wait_armed(limit);
    count_before = firings_model;
    trigger_pulse();
    wait_cycles(2);
    if (firings_model != count_before + 1) fail("armed slot did not fire");
  endtask

  task automatic check_sequencer_counts(string what);
    apb_check(FIRINGS, firings_model, 32'hFFFF_FFFF, {what, ": firings"});
    apb_check(MISSED_TRIGGERS, missed_model, 32'hFFFF, {what, ": missed triggers"});
    apb_check(SEQ_SLOT, slot_model, 32'h1FF, {what, ": slot"});
  endtask

  task automatic check_status(int bit_index, bit expected, string what);
    bit [31:0] data;
    apb_read(STATUS, data);
    if (data[bit_index] != expected) fail($sformatf("%s: STATUS bit %0d is %0d", what, bit_index, data[bit_index]));
  endtask

  // waits for irq to reach a level within the bound of four pclk plus four core cycles, plus slack
  task automatic expect_irq(bit level, realtime since, int extra_core, string what);
    realtime bound;
    bound = since + 4 * pclk_period + (4 + extra_core) * core_period + pclk_period;
    while (irq !== level) begin
      @(negedge pclk);
      if ($realtime > bound) begin
        fail($sformatf("%s: irq not %0d within the bound", what, level));
        return;
      end
    end
  endtask

  // a set sticky bit raises irq through its own enable; once it is cleared by
  // W1C, the other bits, still set but not enabled, keep irq low
  task automatic check_sticky_irq(int bit_index, string what);
    apb_write(IRQ_EN, 32'h1 << bit_index);
    expect_irq(1, $realtime, 0, what);
    apb_write(STATUS, 32'h1 << bit_index);
    expect_irq(0, $realtime, 0, what);
    check_status(bit_index, 0, what);
    apb_write(IRQ_EN, 0);
  endtask

  // the front end answers each firing at a fixed latency, and rx_window and
  // the trigger period follow the front end timing rules for it
  task automatic test_workload();
    acq_settings_t c;
    real period;
    bit [31:0] data;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(1);
    for (int s = 0; s < 8; s++) write_slot(s, random_slot((s * 37 + 100) % 128, 4));
    frontend_latency = 100;
    apb_write(RX_WINDOW, frontend_latency + 100);
    apb_write(REP_HOLDOFF, 600);
    apb_write(XT_HOLDOFF, 300);
    apb_write(XT_DISTANCE, 3);
    apb_write(SLOTS, {7'd0, 9'd7, 7'd0, 9'd0});
    lane_skew = '{0, 2, 5, 3};
    c = make_settings(4, 2);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_shape = 0;
    apb_write(CTRL, 32'h7);
    trigger_stop = 0;
    fork
      periodic_trigger(830);
    join_none
    while (firings_model < 24) wait_cycles(10);
    trigger_stop = 1;
    wait_cycles(20);
    frontend_on = 0;
    stop_run(1);
    wait_cycles(900);
    check_sequencer_counts("workload");
    if (missed_model != 0) fail($sformatf("%0d triggers missed on a period longer than the window", missed_model));
    check_status(ST_RECORD, 1, "workload");
    check_status(ST_FIRING, 1, "workload");
    check_status(ST_BROKEN, 0, "workload");
    if (run_records != 6) fail($sformatf("%0d records of 6", run_records));
    foreach (model_set_slots[i])
      if (model_set_slots[i] != i % 8) fail($sformatf("set %0d holds slot %0d, not slot %0d", i, model_set_slots[i], i % 8));
    apb_read(FIRE_LATENCY, data);
    $display("FIRE_LATENCY %0d to %0d cycles at a front end latency of %0d", data[15:0], data[31:16], frontend_latency);
    $display("FIGURE frame_cycles %0d", 512 + max_not_ready);
    if (last_header_set > first_header_set) begin
      period = (last_header_time - first_header_time) / core_period / real'((last_header_set - first_header_set) * cfg.avg_count);
      $display("FIGURE frame_period_cycles %0d", int'(period));
    end else begin
      fail("too few records to measure the frame period");
    end
  endtask

  task automatic test_capacity();
    acq_settings_t c;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(1);
    lane_skew = '{0, 3, 1, 2};
    c = make_settings(2, 2);
    start_run(c, 0, 0);
    send_frames(12, 0);
    stop_run(1);
    if (run_records != 6) fail($sformatf("%0d records of 6 at one sample per core cycle", run_records));
    part_firing_80mhz();
  endtask

  // an APB write that presetn interrupts, then an access in the first cycle after presetn ends
  task automatic presetn_in_transfer(real assert_ns, real length_ns, bit [13:0] address, bit [31:0] old_value,
                                     bit [31:0] new_value);
    bit [31:0] data;
    bit error;
    bit done;
    realtime released;
    fork
      apb_access(1, address, new_value, data, error, done);
      begin
        #(assert_ns);
        presetn = 0;
        #(length_ns);
        presetn = 1;
      end
    join
    released = $realtime;
    apb_access(0, address, 0, data, error, done);
    if (!done || error)
      fail($sformatf("first access after presetn rose at %0.1f ns: %s", released, done ? "refused" : "not completed"));
    else if (data != old_value && data != new_value)
      fail($sformatf("after presetn %04h reads %08h, neither %08h nor %08h", address, data, old_value, new_value));
    apb_write(address, old_value);
    apb_check(address, old_value, 32'hFFFF_FFFF, "write after presetn");
  endtask

  task automatic check_reset_values(string what);
    apb_check(CTRL, 0, 32'hFFFF_FFFF, what);
    apb_check(STATUS, 0, 32'hFFFF_FFFF, what);
    apb_check(IRQ_EN, 0, 32'hFFFF_FFFF, what);
    apb_check(AVG, 32'h204, 32'hFFFF_FFFF, what);
    apb_check(ASCAN, 0, 32'hFFFF_FFFF, what);
    apb_check(PEAK_GATE, 32'h7F0000, 32'hFFFF_FFFF, what);
    apb_check(TOF_GATE, 32'h7F0000, 32'hFFFF_FFFF, what);
    apb_check(TOF_THRESHOLD, 0, 32'hFFFF_FFFF, what);
    apb_check(SLOTS, 0, 32'hFFFF_FFFF, what);
    apb_check(RX_WINDOW, 0, 32'hFFFF_FFFF, what);
    apb_check(REP_HOLDOFF, 0, 32'hFFFF_FFFF, what);
    apb_check(XT_HOLDOFF, 0, 32'hFFFF_FFFF, what);
    apb_check(XT_DISTANCE, 0, 32'hFFFF_FFFF, what);
    apb_check(SET_COUNT, 0, 32'hFFFF_FFFF, what);
    apb_check(DROPPED_SETS, 0, 32'hFFFF_FFFF, what);
    apb_check(RESTARTS, 0, 32'hFFFF_FFFF, what);
    apb_check(OVERFLOWS, 0, 32'hFFFF_FFFF, what);
    apb_check(MARKER_ERRORS, 0, 32'hFFFF_FFFF, what);
    apb_check(MISSED_TRIGGERS, 0, 32'hFFFF_FFFF, what);
    apb_check(FIRINGS, 0, 32'hFFFF_FFFF, what);
    apb_check(SEQ_SLOT, 0, 32'hFFFF_FFFF, what);
    apb_check(RECORDS, 0, 32'hFFFF_FFFF, what);
    apb_check(SKIPPED_FRAMES, 0, 32'hFFFF_FFFF, what);
    apb_check(BROKEN_SETS, 0, 32'hFFFF_FFFF, what);
    apb_check(FIRE_LATENCY, 32'h0000_FFFF, 32'hFFFF_FFFF, what);
    reg_ctrl = 0;
    reg_avg = 4;
    reg_rx_window = 0;
    reg_rep = 0;
    reg_xt = 0;
    reg_xt_distance = 0;
    reg_start = 0;
    reg_end = 0;
    reg_loop = 0;
  endtask

  // memories keep their contents through core_rst_n
  task automatic check_memories(string what);
    int word;
    for (int i = 0; i < 12; i++) begin
      word = random.range(0, 511);
      apb_check(GAIN + 14'(4 * word), model.gain[word], 32'hFFFF_FFFF, what);
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) apb_check(TABLE + 14'(16 * s + 4 * i), table_copy[s][32 * i +: 32], 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic wait_mid_record(int limit);
    longint start;
    start = cycle;
    while (record_words.size() <= 40) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("no record in progress to cut");
        return;
      end
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  // a clean frame whose lane l is reset at word w; the frame is lost and a restart counted
  function automatic frame_plan lane_reset_frame(int l, int w);
    frame_plan p;
    p = make_frame(0);
    p.event_lane = l;
    p.event_word = w;
    p.reset_lane = l;
    p.taken = 0;
    p.restarts = 1;
    return p;
  endfunction

  task automatic test_resets();
    acq_settings_t c;
    frame_plan p;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(1);
    for (int s = 0; s < 4; s++) write_slot(s, random_slot(s * 32, 1));
    lane_skew = '{0, 4, 9, 2};
    c = make_settings(2, 2);
    apb_write(IRQ_EN, 32'h1000);
    start_run(c, 0, 0);

    // presetn alone, in mid-traffic and inside an APB transfer
    send_frames(4, 0);
    wait_records(1, 5000);
    expect_irq(1, $realtime, 40, "record written");
    wait_cycles(300);
    presetn_in_transfer(2.5 * pclk_period + 3.0, 100.0, REP_HOLDOFF, 0, 32'h0000_0BAD);
    expect_irq(1, $realtime, 0, "irq after presetn");
    wait_records(2, 20000);

    // each lane reset alone, near the end of a frame so that the next marker follows it closely
    for (int l = 0; l < 4; l++) begin
      wait_lanes_idle();
      commit(lane_reset_frame(l, 240));
      p = make_frame(0);
      commit(p);
      p = make_frame(0);
      commit(p);
      wait_records(build_sets, 20000);
    end
    wait_lanes_idle();
    apb_check(RESTARTS, 4, 32'hFFFF, "lane resets");
    check_status(ST_RESTART, 1, "lane resets");

    // core_rst_n alone, in the middle of a record
    ready_mode = 1;
    send_frames(2, 0);
    wait_mid_record(20000);
    fork
      core_reset_pulse(150.0);
    join_none
    #(20.0);
    run_open = 0;
    ready_mode = 0;
    wait (core_rst_n);
    repeat (6) @(posedge pclk);
    wait_cycles(10);
    if (records_cut == 0) fail("core_rst_n did not cut the record in progress");
    check_reset_values("after core_rst_n");
    check_memories("after core_rst_n");
    program_coefs();
    wait_lanes_idle();
    start_run(c, 0, 0);
    send_frames(4, 0);
    stop_run(1);
  endtask

  // DR-05: each reset asserted at every point of an APB transfer
  bit [31:0] gain_allowed [512][$];

  function automatic bit allowed(int word, bit [31:0] value);
    for (int i = 0; i < gain_allowed[word].size(); i++) if (gain_allowed[word][i] == value) return 1;
    return 0;
  endfunction

  task automatic sweep_reset_in_transfer(int iterations, real step_ns);
    bit [31:0] data;
    bit [31:0] wdata;
    bit error;
    bit done;
    bit write;
    bit core_side;
    int word;
    real offset;
    bit [13:0] address;

    foreach (model.gain[i]) begin
      gain_allowed[i].delete();
      gain_allowed[i].push_back(model.gain[i]);
    end
    for (int i = 0; i < iterations; i++) begin
      write = i[0];
      core_side = i[1];
      offset = (i / 4) * step_ns;
      word = (i * 7) % 512;
      address = GAIN + 14'(4 * word);
      wdata = {16'(i), 16'(random.next())};
      if (!write && i % 8 == 0) address = ID;
      fork
        apb_access(write, address, wdata, data, error, done);
        begin
          #(offset);
          if (core_side) begin
            core_rst_n = 0;
            #(100.0);
            core_rst_n = 1;
          end else begin
            presetn = 0;
            #(100.0);
            presetn = 1;
          end
        end
      join
      if (write) begin
        if (done && !error) begin
          gain_allowed[word].delete();
          gain_allowed[word].push_back(wdata);
        end else if (!allowed(word, wdata)) begin
          gain_allowed[word].push_back(wdata);
        end
      end else if (done && !error) begin
        if (address == ID) begin
          if (data[31:16] != 16'hACA5 || data[15:8] != 8'(taps) || data[7:0] != 8'd3)
            fail($sformatf("read of ID with %s reset at %0.1f ns returned %08h without pslverr",
                           core_side ? "core" : "APB", offset, data));
        end else if (!allowed(word, data)) begin
          fail($sformatf("read of gain word %0d with %s reset at %0.1f ns returned %08h without pslverr",
                         word, core_side ? "core" : "APB", offset, data));
        end else begin
          gain_allowed[word].delete();
          gain_allowed[word].push_back(data);
        end
      end
      repeat (8) @(posedge pclk);
      apb_check(CTRL, 0, 32'hFFFF_FFFF, "no stray write into CTRL");
    end

    // nothing landed at a wrong address
    for (int w = 0; w < 512; w++) begin
      apb_read(GAIN + 14'(4 * w), data);
      if (!allowed(w, data)) fail($sformatf("gain word %0d reads %08h, which no write to it gave", w, data));
      model.gain[w] = data;
    end
  endtask

  // a lane reset at its minimum length in mid-frame, stepped through three
  // lane cycles so that it meets every stage of both pointer crossings of the
  // lane; the frame after each reset must be taken whole.
  task automatic sweep_lane_reset(int steps, int l);
    acq_settings_t c;
    frame_plan p;
    c = make_settings(1, 3);
    start_run(c, 1, 0);
    for (int k = 0; k < steps; k++) begin
      wait_lanes_idle();
      p = make_frame(0);
      p.start_time = $realtime + 100.0;
      p.event_lane = l;
      p.event_word = 90;
      p.reset_lane = l;
      p.reset_delay = k * 75.0 / steps;
      p.taken = 0;
      p.restarts = 1;
      commit(p);
      commit(make_frame(0));
      tolerant_restarts++;
      wait_frame_sent(p.data.id + 1);
      wait_cycles(1200);
      if (matched_last_frame != p.data.id + 1)
        fail($sformatf("lane %0d reset %0.1f ns after word 90: frame after it not taken", l, p.reset_delay));
    end
    stop_run(1);
  endtask

  // core_rst_n at its minimum length in mid-frame, stepped through three lane
  // cycles; the first APB access after each starts the set-up again, and the
  // next frame must give its record
  task automatic sweep_core_reset(int steps);
    acq_settings_t c;
    frame_plan p;
    for (int k = 0; k < steps; k++) begin
      c = make_settings(1, 3);
      start_run(c, 0, 0);
      p = make_frame(0);
      p.taken = 0;
      commit(p);
      while (plans[p.data.id].lanes_started < 4) wait_cycles(4);
      wait_cycles(200);
      #(k * 75.0 / steps);
      run_open = 0;
      core_reset_pulse(100.0);
      repeat (6) @(posedge pclk);
      program_coefs();
      apb_check(RESTARTS, 0, 32'hFFFF_FFFF, "after a core reset in mid-frame");
      start_run(c, 0, 0);
      send_frames(1, 0);
      wait_records(1, 5000);
      stop_run(1);
    end
  endtask

  // core_rst_n while lane 1's release pointer stands 1 to 9 words past 0, with
  // the core at 80 MHz. Lane 1 sends only markers and acquisition starts in the
  // first access that the bridge takes, so lane 1 is read only at the timeout
  // and must report an overflow long before it has delivered 56 words.
  task automatic sweep_core_reset_overflow(int steps);
    acq_settings_t c;
    real run_period;
    bit [31:0] data;
    bit error;
    bit done;
    int tries;

    wait_lanes_idle();
    run_open = 0;
    marker_lane = 1;
    run_period = core_period;
    for (int k = 0; k < steps; k++) begin
      // lane 1 is read as it arrives while acquisition is stopped
      core_rst_n = 0;
      core_period = 12.5;
      #(100.0);
      core_rst_n = 1;

      // pointers twice round, plus the reset synchronizer and the read path
      repeat (134 + k) @(posedge lane_clk[1]);
      #(k * 3.125);
      core_reset_pulse(100.0);

      // No firing is pending, so acquisition need not wait for a late answer.
      // The bridge refuses accesses until it has seen the release.
      tries = 0;
      do begin
        apb_access(1, CTRL, 32'h1, data, error, done);
        tries++;
      end while ((!done || error) && tries < 8);
      if (!done || error) fail($sformatf("CTRL not written in %0d accesses after core_rst_n", tries));
      reg_ctrl = 32'h1;

      repeat (56) @(posedge lane_clk[1]);
      apb_read(OVERFLOWS, data);
      if (data[15:0] == 0)
        fail($sformatf("no overflow counted with lane 1 unread for 56 words after core_rst_n, step %0d", k));
      check_status(ST_OVERFLOW, 1, $sformatf("lane 1 unread after core_rst_n, step %0d", k));
    end

    // back to the run's clock, then frames again
    marker_lane = -1;
    core_rst_n = 0;
    core_period = run_period;
    #(100.0);
    core_rst_n = 1;
    repeat (6) @(posedge pclk);
    check_reset_values("after the overflow sweep");
    program_coefs();
    c = make_settings(1, 3);
    start_run(c, 0, 0);
    send_frames(2, 0);
    stop_run(1);
  endtask

  // lane_rst_n1 alone while lane 1's release pointer stands from two words
  // before 0 to five past it, where its walk back after the reset is longest.
  // Lane 1 sends only markers and acquisition starts just before the reset,
  // so the lane is read only at each timeout and must report an overflow.
  task automatic sweep_lane_reset_overflow(int steps, real period);
    bit [31:0] data;
    string what;

    wait_lanes_idle();
    run_open = 0;
    marker_lane = 1;
    for (int k = 0; k < steps; k++) begin
      what = $sformatf("lane 1 unread after lane_rst_n1 at %0.0f MHz, step %0d", 1000.0 / period, k);

      // lane 1 is read as it arrives while acquisition is stopped
      core_rst_n = 0;
      core_period = period;
      #(100.0);
      core_rst_n = 1;

      // The write completes before the lane reset asserts, so lane 1 is
      // already held when its read side rebases after the reset.
      repeat (LANE_UNREAD_WORDS + k) @(posedge lane_clk[1]);
      apb_write(CTRL, 32'h1);
      @(posedge lane_clk[1]);
      #(k * 25.0 / steps);
      lane_reset_pulse(1, lane_reset_ns);

      repeat (LANE_OVERFLOW_BOUND) @(posedge lane_clk[1]);
      apb_read(OVERFLOWS, data);
      if (data[15:0] == 0)
        fail($sformatf("%s: no overflow counted %0d lane cycles after the release", what, LANE_OVERFLOW_BOUND));
      check_status(ST_OVERFLOW, 1, what);
      apb_write(CTRL, 32'h0);
    end
    marker_lane = -1;
  endtask

  // after a lane sweep, frames at the same core clock must give their records;
  // avg_count is 2, because at 80 MHz the compression of a set outlasts the
  // next frame
  task automatic frames_after_sweep();
    acq_settings_t c;
    wait_lanes_idle();
    repeat (8) @(posedge lane_clk[1]);
    program_coefs();
    c = make_settings(2, 3);
    start_run(c, 0, 0);
    send_frames(4, 0);
    stop_run(1);
    if (run_records != 2) fail($sformatf("%0d records of 2 after the lane reset sweep", run_records));
  endtask

  task automatic test_reset_lengths();
    acq_settings_t c;
    frame_plan p;
    bit [31:0] data;
    bit error;
    bit done;
    real start_ns;
    real lane_offset;
    real apb_offset;

    // all resets together at their minimum length, from power-up
    start_ns = random.range(0, 5000) / 1000.0;
    #(start_ns);
    power_on_reset(100.0, 100.0, 100.0);
    read_id();
    check_reset_values("after power-up from a random state");
    basic_setup(1);
    lane_skew = '{random.range(0, 8), random.range(0, 8), random.range(0, 8), random.range(0, 8)};
    c = make_settings(1, 3);
    start_run(c, 0, 0);
    send_frames(2, 0);
    wait_records(2, 5000);

    // core_rst_n alone at its minimum length, in mid-frame
    send_frames(3, 0);
    wait_cycles(400);
    run_open = 0;
    core_reset_pulse(100.0);
    repeat (6) @(posedge pclk);
    check_reset_values("after a minimum core_rst_n");
    program_coefs();
    start_run(c, 0, 0);
    send_frames(2, 0);
    wait_records(2, 5000);

    // lane_rst_n alone at its minimum length, in mid-frame
    wait_lanes_idle();
    commit(lane_reset_frame(2, 120));
    commit(make_frame(0));
    wait_records(3, 5000);

    // presetn alone at its minimum length, in a transfer
    presetn_in_transfer(1.5 * pclk_period + 5.0, 100.0, REP_HOLDOFF, 0, 32'h0000_AAAA);

    // all together at their minimum lengths, in mid-frame and in a transfer
    send_frames(2, 0);
    wait_cycles(300);
    run_open = 0;
    lane_offset = random.range(0, 4000) / 1000.0;
    apb_offset = random.range(0, 4000) / 1000.0;
    fork
      apb_access(1, TOF_THRESHOLD, 32'h1234_5678, data, error, done);
      core_reset_pulse(100.0);
      begin
        #(lane_offset);
        lane_rst_n = 4'h0;
        #(100.0);
        lane_rst_n = 4'hF;
      end
      begin
        #(apb_offset);
        presetn = 0;
        #(100.0);
        presetn = 1;
      end
    join
    repeat (6) @(posedge pclk);
    check_reset_values("after all resets together");
    program_coefs();
    wait_lanes_idle();
    start_run(c, 0, 0);
    send_frames(2, 0);
    wait_records(2, 5000);
    stop_run(1);

    sweep_reset_in_transfer(4 * 80, 3.3);

    // the block still acquires correctly after the sweep
    check_reset_values("after the sweep");
    program_coefs();
    start_run(c, 0, 0);
    send_frames(2, 0);
    stop_run(1);

    sweep_lane_reset(12, 1);
    sweep_core_reset(8);
    sweep_core_reset_overflow(8);

    // the same with lane_rst_n1 in place of core_rst_n, at 80 and at 128 MHz
    sweep_lane_reset_overflow(8, 12.5);
    frames_after_sweep();
    sweep_lane_reset_overflow(8, 7.8125);
    frames_after_sweep();
  endtask

  // a frame whose lane l runs at 50 MHz from word 40 on, long enough to overflow
  function automatic frame_plan burst_frame(int l);
    frame_plan p;
    p = make_frame(0);
    p.burst_lane = l;
    p.burst_word = 40;
    p.taken = 0;
    p.overflows = 1;
    p.restarts = 1;
    return p;
  endfunction

  task automatic test_lane_errors();
    acq_settings_t c;
    frame_plan p;
    int count_before;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(1);
    c = make_settings(2, 3);

    // 16 words of skew, both ways
    lane_skew = '{0, 5, 11, 16};
    start_run(c, 0, 0);
    send_frames(4, 0);
    wait_records(2, 10000);
    lane_skew = '{16, 0, 9, 4};
    send_frames(2, 0);
    wait_records(3, 10000);

    // lost marker on lane 2 in the second frame of a set, with little skew
    lane_skew = '{0, 2, 3, 1};
    send_frames(1, 0);
    p = make_frame(0);
    p.drop_marker_lane = 2;
    p.taken = 0;
    p.restarts = 1;
    commit(p);
    send_frames(2, 0);
    wait_records(4, 10000);

    // the same with lane 0 leading by 16 words: lane 0 overflows before the timeout
    lane_skew = '{0, 16, 16, 16};
    send_frames(1, 0);
    p = make_frame(0);
    p.drop_marker_lane = 2;
    p.taken = 0;
    p.overflows = 1;
    p.restarts = 2;
    commit(p);
    send_frames(2, 0);
    wait_records(5, 10000);
    lane_skew = '{0, 5, 11, 16};

    // a new frame cuts the previous one short on every lane
    send_frames(1, 0);
    p = make_frame(0);
    p.words = 100;
    p.idle_after = 0;
    p.taken = 0;
    p.marker_errors = 1;
    p.restarts = 1;
    commit(p);
    commit(make_frame(0));
    commit(make_frame(0));
    wait_records(6, 10000);

    // a stray marker on the latest lane; its hold times out and counts a second restart
    send_frames(1, 0);
    p = make_frame(0);
    p.extra_marker_lane = 3;
    p.extra_marker_word = 60;
    p.taken = 0;
    p.marker_errors = 1;
    p.restarts = 2;
    commit(p);
    send_frames(2, 0);
    wait_records(7, 10000);

    // lane 3 runs at 50 MHz for a while and overflows; a lane faster than the
    // 64 MHz at which the block can pop words is outside the interface
    send_frames(1, 0);
    commit(burst_frame(3));
    send_frames(2, 0);
    wait_records(8, 10000);

    // the same on the other lanes, twice in a row on lanes 1 and 2 so that
    // each is armed again after its first overflow
    for (int l = 0; l < 3; l++) begin
      send_frames(1, 0);
      commit(burst_frame(l));
      if (l > 0) begin
        wait_lanes_idle();
        commit(burst_frame(l));
      end
      send_frames(2, 0);
      wait_records(9 + l, 10000);
      apb_check(OVERFLOWS, build_overflows, 32'hFFFF, $sformatf("overflows after lane %0d", l));
      apb_check(RESTARTS, build_restarts, 32'hFFFF, $sformatf("restarts after lane %0d", l));
    end
    check_status(ST_OVERFLOW, 1, "lane errors");
    check_status(ST_MARKER, 1, "lane errors");
    check_status(ST_RESTART, 1, "lane errors");
    check_sticky_irq(ST_OVERFLOW, "overflow bit");
    check_sticky_irq(ST_MARKER, "marker error bit");
    check_sticky_irq(ST_RESTART, "restart bit");
    stop_run(1);

    // a lane reset at every word of the skew window; the frame after it must be taken
    c = make_settings(1, 3);
    lane_skew = '{0, 6, 11, 16};
    start_run(c, 1, 0);
    for (int offset = 0; offset <= 16; offset++) begin
      wait_lanes_idle();
      p = make_frame(0);
      p.start_time = $realtime + 100.0;
      p.event_lane = 0;
      p.event_word = offset;
      p.reset_lane = offset % 4;
      p.taken = 2;
      commit(p);
      commit(make_frame(0));
      tolerant_restarts++;
      count_before = p.data.id;
      wait_frame_sent(count_before + 1);
      wait_cycles(1200);
      if (matched_last_frame != count_before + 1)
        fail($sformatf("lane %0d reset at word %0d of the skew window: frame after it not taken", offset % 4, offset));
    end
    stop_run(1);
    apb_read(RESTARTS, count_before);
    if (count_before < 17) fail($sformatf("RESTARTS %0d after 17 lane resets", count_before));
  endtask

  task automatic test_gain();
    acq_settings_t c;
    frame_plan p;
    int first;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    program_coefs();
    program_gain(2);
    lane_skew = '{0, 3, 7, 1};
    c = make_settings(1, 1);
    start_run(c, 0, 0);
    send_frames(1, 0);
    commit(lane_reset_frame(1, 100));
    commit(make_frame(0));
    p = make_frame(0);
    p.words = 60;
    p.idle_after = 0;
    p.taken = 0;
    p.marker_errors = 1;
    p.restarts = 1;
    commit(p);
    commit(make_frame(0));
    commit(make_frame(0));
    stop_run(1);
    if (run_records != 4) fail($sformatf("%0d records of 4", run_records));

    // acq_run cleared in the first frame of a set, while the set before it is
    // compressed: that record is still written and the set in progress is lost
    c = make_settings(2, 3);
    start_run(c, 0, 0);
    send_frames(3, 0);
    first = plans.size() - 1;
    while (plans[first].lanes_started < 4) wait_cycles(10);
    wait_cycles(100);
    apb_write(CTRL, reg_ctrl & ~32'h1);
    check_status(0, 1, "acq_active while the last frame is in progress");
    wait_status_clear(0, 100);
    wait_records(1, 5000);
    wait_result_idle(1500, 20000);
    run_open = 0;
    apb_check(SET_COUNT, 1, 32'hFFFF_FFFF, "sets after acq_run cleared");
    apb_check(RECORDS, 1, 32'hFFFF_FFFF, "records after acq_run cleared");
    apb_check(RESTARTS, 0, 32'hFFFF, "restarts after acq_run cleared");
  endtask

  // echo of one firing: a burst whose depth gives the slot and whose
  // amplitude gives the repeat, over low noise
  function automatic frame_plan echo_frame(int slot, int repeat_index, int firing);
    frame_data f;
    frame_plan p;
    int centre;
    int amplitude;
    int distance;
    f = new(plans.size());
    amplitude = (repeat_index <= 4) ? 500 + 350 * repeat_index : 300 + 140 * repeat_index;
    for (int ch = 0; ch < 16; ch++) begin
      centre = 20 + (60 * slot) % 100 + ch;
      for (int n = 0; n < 128; n++) begin
        f.sample[ch][n] = random.range(-40, 40);
        distance = (n > centre) ? n - centre : centre - n;
        if (distance < 8) f.sample[ch][n] += (((n / 2) % 2) ? -1 : 1) * amplitude * (8 - distance) / 8;
        if (f.sample[ch][n] > 2047) f.sample[ch][n] = 2047;
        if (f.sample[ch][n] < -2048) f.sample[ch][n] = -2048;
      end
    end
    model.filter_frame(f);
    p = new(f);
    p.slot = slot;
    p.repeat_index = repeat_index;
    p.firing = firing;
    return p;
  endfunction

  // one firing every period cycles at the least, each on an armed slot
  task automatic fire_periodic(int count, int period);
    for (int i = 0; i < count; i++) begin
      while (last_fire_cycle >= 0 && cycle < last_fire_cycle + period - 3) @(posedge core_clk);
      fire_armed(2000);
    end
  endtask

  // the sets that the model built, against the outcome that the interface
  // gives for the case
  task automatic expect_model(string what, int slots [$], int skipped, int broken);
    string got;
    string expected;
    got = "";
    expected = "";
    foreach (model_set_slots[i]) got = {got, $sformatf(" %0d", model_set_slots[i])};
    foreach (slots[i]) expected = {expected, $sformatf(" %0d", slots[i])};
    $display("%s: model gives sets of slots%s, %0d skipped, %0d broken", what, got, sets.skipped_frames, sets.broken_sets);
    if (got != expected || sets.skipped_frames != skipped || sets.broken_sets != broken)
      fail($sformatf("%s: model gives sets of slots%s, %0d skipped, %0d broken; expected slots%s, %0d, %0d", what, got,
                     sets.skipped_frames, sets.broken_sets, expected, skipped, broken));
  endtask

  // SR-1 and its review's cases, each a run of acq_run with the front end
  // answering every firing 100 cycles after it
  task automatic test_slot_mixing();
    acq_settings_t c;
    bit [127:0] slot;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(0);
    write_slot(0, random_slot(8, 4));
    write_slot(1, random_slot(72, 4));
    frontend_latency = 100;
    frontend_shape = 2;
    apb_write(RX_WINDOW, 300);
    apb_write(REP_HOLDOFF, 400);
    apb_write(XT_HOLDOFF, 200);
    apb_write(XT_DISTANCE, 2);
    apb_write(SLOTS, {7'd0, 9'd1, 7'd0, 9'd0});
    lane_skew = '{0, 2, 5, 3};

    // slots 0 and 1 at a repeat count of 4 in a loop, averaged four frames at
    // a time; a stray marker on lane 3 in slot 0's third frame of the second
    // pass (firing 10) abandons the set of firings 8 to 10, firing 11 is
    // skipped, and slot 1's pass forms the next set (SR-1, SR-1b)
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    apb_check(FIRE_LATENCY, 32'h0000_FFFF, 32'hFFFF_FFFF, "FIRE_LATENCY before any frame");
    slot_sets = 1;
    frontend_on = 1;
    frontend_firing = 0;
    fault_firing = 10;
    apb_write(CTRL, 32'h7);
    fire_periodic(20, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    stop_run(1);
    slot_sets = 0;
    expect_model("marker error in mid-pass at avg_count 4", '{0, 1, 1, 0}, 1, 0);
    $display("slot mixing: %0d sets of one slot, %0d mixed", one_slot_sets, mixed_sets);
    if (one_slot_sets != 4) fail($sformatf("%0d of 4 records matched to one slot's frames", one_slot_sets));
    check_status(ST_BROKEN, 1, "frame skipped");
    check_sticky_irq(ST_BROKEN, "set broken or frame skipped bit");

    // at avg_count 1, written as 0, only the abandoned frame is lost (SR-1b);
    // slot 1 has no pulser enabled and is fired and answered all the same (SR-1f)
    slot = random_slot(72, 4);
    slot[111:96] = 16'h0000;
    write_slot(1, slot);
    c = make_settings(1, 3);
    start_run(c, 0, 0);
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'd0});
    frontend_firing = 0;
    fault_firing = 2;
    apb_write(CTRL, 32'h7);
    fire_periodic(10, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    stop_run(1);
    expect_model("marker error in mid-pass at avg_count 1", '{0, 0, 0, 1, 1, 1, 1, 0, 0}, 0, 0);
    check_status(ST_BROKEN, 0, "avg_count 1");

    // slot 2 alone in a loop at a repeat count of 1, below avg_count 4: each
    // frame answers a first firing of the set's own slot (SR-1e)
    fault_firing = -1;
    write_slot(2, random_slot(40, 1));
    apb_write(SLOTS, {7'd0, 9'd2, 7'd0, 9'd2});
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    apb_write(CTRL, 32'h7);
    fire_periodic(6, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);

    // with the sequencer stopped, frames without firing break the set of
    // slot 2 in progress and form a set of their own
    send_frames(4, 0);
    wait_lanes_idle();

    // avg_count written to 2 in slot 3's pass of three firings; slot 4's first
    // frame breaks that set and begins one of two frames (SR-1g)
    write_slot(3, random_slot(100, 3));
    write_slot(4, random_slot(24, 4));
    apb_write(SLOTS, {7'd0, 9'd4, 7'd0, 9'd3});
    apb_write(CTRL, 32'h3);
    fire_periodic(2, 830);
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'd2});
    fire_periodic(5, 830);
    wait_status_clear(1, 20);
    stop_run(1);
    expect_model("one slot in a loop, frames without firing, avg_count written before a break", '{2, -1, 4, 4}, 0, 2);

    // acq_run set 20 cycles into the receive window of slot 1's first firing:
    // its frame counts two firings and begins a set with slot 1's tag (SR-1c)
    apb_write(CTRL, 32'h0);
    apb_write(SLOTS, {7'd0, 9'd1, 7'd0, 9'd0});
    c = make_settings(4, 3);
    prepare_run(c, 0, 0);
    apb_write(CTRL, 32'h6);
    fire_periodic(5, 830);
    wait_cycles(20);
    apb_write(CTRL, 32'h7);
    fire_periodic(7, 830);
    stop_run(1);
    expect_model("acq_run set in the window of a first firing", '{1, 0}, 0, 0);

    // the same in the window of slot 1's second firing: that frame and the
    // rest of the pass are skipped, never taken as frames without firing
    prepare_run(c, 0, 0);
    fire_periodic(2, 830);
    wait_cycles(20);
    apb_write(CTRL, 32'h7);
    fire_periodic(6, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    expect_model("acq_run set in the window of a later firing", '{0}, 3, 0);
    check_sequencer_counts("slot mixing");
    part_acq_run_stop();
    part_boundary_errors();
    part_slot_follows_itself();
    part_avg_written();
    part_sequencer_restart();
    part_start_at_frame_start();
  endtask

  // slots 0 and 1 at a repeat count of 4 in a loop, each firing answered 100
  // cycles after it
  task automatic slot_pair_setup(int window, int holdoff);
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    write_slot(0, random_slot(8, 4));
    write_slot(1, random_slot(72, 4));
    frontend_latency = 100;
    frontend_shape = 2;
    apb_write(RX_WINDOW, window);
    apb_write(REP_HOLDOFF, holdoff);
    apb_write(XT_HOLDOFF, 200);
    apb_write(XT_DISTANCE, 2);
    apb_write(SLOTS, {7'd0, 9'd1, 7'd0, 9'd0});
    lane_skew = '{0, 2, 5, 3};
  endtask

  // slots first to last with the front end answering each firing 100 cycles
  // after it
  task automatic grid_setup(int first, int last);
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    frontend_latency = 100;
    frontend_shape = 2;
    apb_write(RX_WINDOW, 300);
    apb_write(REP_HOLDOFF, 400);
    apb_write(XT_HOLDOFF, 200);
    apb_write(XT_DISTANCE, 2);
    apb_write(SLOTS, {7'd0, 9'(last), 7'd0, 9'(first)});
    lane_skew = '{0, 2, 5, 3};
  endtask

  // the counters of a run still in progress against the model, between frames
  task automatic check_counts_now(string what);
    wait_records(model_sets, 20000);
    wait_result_idle(200, 20000);
    apb_check(SET_COUNT, model_sets, 32'hFFFF_FFFF, {what, ": sets"});
    apb_check(RECORDS, run_records, 32'hFFFF_FFFF, {what, ": records"});
    apb_check(RESTARTS, build_restarts, 32'hFFFF, {what, ": restarts"});
    apb_check(MARKER_ERRORS, build_markers, 32'hFFFF, {what, ": marker errors"});
    apb_check(SKIPPED_FRAMES, sets.skipped_frames, 32'hFFFF_FFFF, {what, ": skipped frames"});
    apb_check(BROKEN_SETS, sets.broken_sets, 32'hFFFF_FFFF, {what, ": broken sets"});
  endtask

  // wait until the frame of the last firing has started and is well inside
  task automatic wait_last_frame_inside();
    int last;
    last = plans.size() - 1;
    while (plans[last].lanes_started < 4) wait_cycles(10);
    wait_cycles(200);
  endtask

  task automatic wait_last_frame_received();
    int last;
    last = plans.size() - 1;
    while (plans[last].lanes_done < 4) wait_cycles(10);
    wait_cycles(20);
  endtask

  // Slot 5 at a repeat count of 12 and slot 6 at 4 in a loop, avg_count 4,
  // boundaries at repeats 0, 4 and 8. Pass 1: a stray marker in repeat 1
  // (the finding's case) skips repeats 2 and 3, one in the last frame of
  // the set of repeats 8 to 11 skips nothing, and slot 6's last frame is left
  // out, so slot 5's next first frame sees two firings, breaks slot 6's set
  // and begins one. Pass 2: a stray marker in the first frame of the set of
  // repeats 4 to 7 skips the other three, two in one set (repeats 9 and 10)
  // skip the last two, and slot 6's third frame is left out, so its last
  // frame sees two firings, breaks the set and is skipped. Pass 3: lost
  // markers time out in repeats 3 and 4, across a boundary, so the frame of
  // repeat 5 sees two firings and is skipped with 6 and 7.
  task automatic part_boundary_errors();
    acq_settings_t c;
    int matched;
    write_slot(5, random_slot(16, 12));
    write_slot(6, random_slot(88, 4));
    grid_setup(5, 6);
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    matched = one_slot_sets;
    slot_sets = 1;
    frontend_on = 1;
    frontend_firing = 0;
    fault_at = '{1: FAULT_STRAY, 11: FAULT_STRAY, 20: FAULT_STRAY, 25: FAULT_STRAY, 26: FAULT_STRAY,
                 35: FAULT_TIMEOUT, 36: FAULT_TIMEOUT};
    frontend_left_out[15] = 1;
    frontend_left_out[30] = 1;
    apb_write(CTRL, 32'h7);
    fire_periodic(48, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    slot_sets = 0;
    expect_model("lane errors and lost frames around set boundaries", '{5, 5, 5, 6}, 11, 2);
    if (one_slot_sets - matched != 4)
      fail($sformatf("%0d of 4 records matched to one slot's frames around set boundaries", one_slot_sets - matched));
    fault_at.delete();
    frontend_left_out.delete();
  endtask

  // Slot 0 alone in a loop at a repeat count of 6 with avg_count 4, so that
  // its sets run on from one pass into the next (repeats 0 to 3, 4 to 1, 2
  // to 5). A stray marker in repeat 5 skips repeats 0 and 1 of the next pass,
  // and one in repeat 1 of the third pass skips repeat 2. core_rst_n comes
  // while that frame is skipped, and the run after it must see its first
  // firing as a boundary although slot 0 is also the reset value of the slot
  // last fired; the same after a scan shift.
  task automatic part_slot_follows_itself();
    acq_settings_t c;
    write_slot(0, random_slot(8, 6));
    grid_setup(0, 0);
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_firing = 0;
    fault_at = '{5: FAULT_STRAY, 13: FAULT_STRAY};
    apb_write(CTRL, 32'h7);
    fire_periodic(15, 830);
    wait_last_frame_inside();
    check_counts_now("slot 0 following itself");
    expect_model("slot 0 following itself at a repeat count of 6", '{0, 0}, 3, 0);

    // core_rst_n in the skipped frame of firing 14
    frontend_on = 0;
    run_open = 0;
    core_reset_pulse(150.0);
    repeat (6) @(posedge pclk);
    wait_cycles(10);
    check_reset_values("core_rst_n while a frame is skipped");
    program_coefs();
    grid_setup(0, 0);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_firing = 0;
    fault_at = '{5: FAULT_STRAY};
    apb_write(CTRL, 32'h7);
    fire_periodic(7, 830);
    wait_last_frame_inside();
    check_counts_now("slot 0 after core_rst_n");
    expect_model("slot 0 after core_rst_n", '{0}, 1, 0);

    // a scan shift in the skipped frame of firing 6, then core_rst_n; the
    // memories are loaded again
    frontend_on = 0;
    run_open = 0;
    @(posedge core_clk);
    #(1.0);
    test_mode = 1;
    scan_en = 1;
    for (int i = 0; i < 400; i++) begin
      @(negedge core_clk);
      scan_in = 20'(random.next());
    end
    scan_en = 0;
    wait_cycles(10);
    core_rst_n = 0;
    wait_cycles(20);
    core_rst_n = 1;
    wait_cycles(20);
    test_mode = 0;
    scan_in = 0;
    repeat (8) @(posedge pclk);
    wait_cycles(16);
    check_reset_values("scan shift while a frame is skipped");
    program_gain(0);
    program_coefs();
    write_slot(0, random_slot(8, 6));
    grid_setup(0, 0);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_firing = 0;
    fault_at.delete();
    apb_write(CTRL, 32'h7);
    fire_periodic(4, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    expect_model("slot 0 after a scan shift and core_rst_n", '{0}, 0, 0);
  endtask

  // Slot 8 alone in a loop at a repeat count of 12, avg_count 4, with the
  // first firing a boundary after the sequencer start. avg_count is written
  // to 2 between firings 1 and 2: the set of firings 0 to 3 keeps its
  // length, and the boundaries from firing 4 on are 2 apart, so after a
  // stray marker in firing 5 a set begins at firing 6 at once. It is written
  // back to 4 after firing 6, a boundary, before that firing's frame starts:
  // the set begun there takes four frames (6 to 9) while the boundaries lie
  // at 8, 12 and 16, and the sets after it run off the boundaries (10 to 13,
  // then 14) until a stray marker in firing 14 skips firing 15. Written as 0
  // before firing 16 and as 2 after that firing's frame has started, it makes
  // firing 17 a boundary too, since 0 counts as 1, and after a stray marker
  // in firing 18 the set of firings 19 and 20 begins two firings after it.
  task automatic part_avg_written();
    acq_settings_t c;
    write_slot(8, random_slot(112, 12));
    grid_setup(8, 8);
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_firing = 0;
    fault_at = '{5: FAULT_STRAY, 14: FAULT_STRAY, 18: FAULT_STRAY};
    apb_write(CTRL, 32'h7);
    fire_periodic(2, 830);
    wait_cycles(400);
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'd2});
    fire_periodic(5, 830);
    wait_cycles(10);
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'd4});
    if (cycle > last_fire_cycle + 80) fail("bench: avg_count written too late for the frame of firing 6");
    fire_periodic(9, 830);
    wait_cycles(400);
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'd0});
    fire_periodic(1, 830);
    wait_cycles(400);
    apb_write(AVG, {22'd0, 2'(c.dec_code), 8'd2});
    fire_periodic(4, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    fault_at.delete();
    expect_model("avg_count written in mid-pass and between a boundary and its frame",
                 '{8, 8, 8, 8, 8}, 1, 0);
  endtask

  // the sequencer of a run stopped by clearing seq_run, with the frame of
  // its last firing received
  task automatic stop_sequencer();
    apb_write(CTRL, reg_ctrl & ~32'h2);
    wait_status_clear(1, 20);
    wait_last_frame_inside();
  endtask

  // Slot 9 alone in a loop at a repeat count of 6, avg_count 4 (SB-1, SB-2).
  // seq_run is cleared after firing 4, which began a set at repeat 4, and
  // set again with acq_run kept 1: the first firing after the start is a
  // boundary and counts as two firings, so its frame breaks that set and
  // begins one at repeat 0 (firings 5 to 8). Then the slot stops after
  // repeats 4 and 5 (firings 9 and 10, a set in progress), is rewritten and
  // started again; no record may hold frames of both starts. Last, the run
  // ends after firings 15 and 16 (repeats 4 and 5), so that the count from
  // the boundary of firing 15 has not run out, and acq_run and seq_run are
  // set in one write on slot 9 again: the first frame begins the first set.
  task automatic part_sequencer_restart();
    acq_settings_t c;
    int matched;
    int first;
    write_slot(9, random_slot(56, 6));
    grid_setup(9, 9);
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    matched = one_slot_sets;
    slot_sets = 1;
    frontend_on = 1;
    frontend_firing = 0;
    apb_write(CTRL, 32'h7);
    fire_periodic(5, 830);
    stop_sequencer();
    apb_write(CTRL, 32'h7);
    fire_periodic(4, 830);
    wait_last_frame_received();
    check_counts_now("seq_run set again in mid-pass");
    expect_model("seq_run cleared and set again on a slot that follows itself", '{9, 9}, 0, 1);
    if (model_sets == 2) begin
      first = model_first[1];
      if (plans[first].firing != 5 || plans[first].repeat_index != 0)
        fail($sformatf("bench: the set after the start begins at firing %0d, repeat %0d", plans[first].firing,
                       plans[first].repeat_index));
    end

    // slot 9 rewritten while stopped (SB-2)
    fire_periodic(2, 830);
    stop_sequencer();
    write_slot(9, random_slot(64, 6));
    apb_write(CTRL, 32'h7);
    fire_periodic(6, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    expect_model("slot 9 rewritten while the sequencer is stopped", '{9, 9, 9}, 0, 2);

    // acq_run and seq_run set in one write on the slot fired last
    prepare_run(c, 0, 0);
    slot_sets = 1;
    frontend_on = 1;
    apb_write(CTRL, 32'h7);
    fire_periodic(4, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    slot_sets = 0;
    expect_model("acq_run and seq_run set together on the slot fired last", '{9}, 0, 0);
    if (one_slot_sets - matched != 4)
      fail($sformatf("%0d of 4 records matched to frames of one slot and one sequencer start", one_slot_sets - matched));
    check_sequencer_counts("sequencer restarts");
  endtask

  // The first firing after a sequencer start in the very cycle in which a
  // frame without firing starts: that frame does not see it, and the next
  // frame must count it twice. A firing and its frame first measure the
  // cycles from a firing to a frame start (FIRE_LATENCY). Frames without
  // firing are then sent at whole multiples of 125 ns after that frame, so on
  // the same phase of the lane clocks, and three starts fire one cycle apart
  // around their frame starts. Every later frame is without firing or answers
  // a first firing, so FIRE_LATENCY must keep the calibration reading.
  task automatic part_start_at_frame_start();
    acq_settings_t c;
    bit [31:0] calibrated;
    bit [31:0] data;
    longint calibration_edge;
    realtime calibration_start;
    longint shift;
    longint target;
    frame_plan p;
    write_slot(10, random_slot(32, 20));
    grid_setup(10, 10);
    c = make_settings(255, 3);
    start_run(c, 1, 0);
    frontend_on = 1;
    frontend_firing = 0;
    apb_write(CTRL, 32'h7);
    fire_periodic(2, 830);
    calibration_edge = last_fire_cycle;
    calibration_start = plans[plans.size() - 1].start_time;
    stop_sequencer();
    apb_read(FIRE_LATENCY, calibrated);
    if (calibrated[15:0] != calibrated[31:16] || calibrated[15:0] > 200)
      fail($sformatf("FIRE_LATENCY %0d to %0d after one frame with one firing", calibrated[15:0], calibrated[31:16]));

    for (int attempt = 0; attempt < 3; attempt++) begin
      shift = 16 * (80 + 160 * attempt);
      p = make_frame(0);
      p.start_time = calibration_start + shift * core_period;
      commit(p);
      target = calibration_edge + calibrated[15:0] + shift + attempt - 1;
      while (cycle < target - 300) @(posedge core_clk);
      apb_write(CTRL, 32'h7);
      wait_armed(200);
      while (cycle < target - 5) @(posedge core_clk);
      trigger_pulse();
      if (last_fire_cycle != target)
        fail($sformatf("bench: first firing at edge %0d, aimed at %0d", last_fire_cycle, target));
      apb_write(CTRL, 32'h5);
      wait_status_clear(1, 20);
    end

    wait_lanes_idle();
    wait_cycles(100);
    apb_check(FIRE_LATENCY, calibrated, 32'hFFFF_FFFF, "first firings after a start in the cycle of a frame start");
    frontend_on = 0;
    stop_run(1);
  endtask

  // acq_run cleared in the last frame of slot 1's set: the set completes and
  // is written, and the frames of the two firings after it are not taken
  task automatic part_acq_run_stop();
    acq_settings_t c;
    int last;
    slot_pair_setup(300, 400);
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_firing = 0;
    apb_write(CTRL, 32'h7);
    fire_periodic(8, 830);
    last = plans.size() - 1;
    while (plans[last].lanes_started < 4) wait_cycles(10);
    wait_cycles(100);
    apb_write(CTRL, 32'h6);
    check_status(0, 1, "acq_active in the last frame of a set after acq_run fell");
    fire_periodic(2, 830);
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    expect_model("acq_run cleared in the last frame of a set", '{0, 1}, 0, 0);
    if (run_records != 2) fail($sformatf("%0d records of 2 with acq_run cleared in a set's last frame", run_records));
    check_sequencer_counts("acq_run stop");
  endtask

  // slot 0 written while armed for its second firing and in the receive
  // window of its third, then only its delays while it waits for its
  // hold-off in the next pass: each arming must take the contents written
  // before it, and each pass still forms one set of slot 0
  task automatic part_slot_writes();
    acq_settings_t c;
    bit [127:0] slot;
    slot_pair_setup(300, 600);
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_firing = 0;
    apb_write(CTRL, 32'h7);
    fire_periodic(1, 830);
    wait_armed(2000);
    write_slot(0, random_slot(40, 4));
    if (!tx_armed || firings_model != 1) fail("bench: slot 0 not held armed through its write");
    fire_periodic(2, 830);
    write_slot(0, random_slot(100, 4));
    if (cycle + 10 > window_end) fail("bench: slot 0 written after the receive window ended");
    fire_periodic(6, 830);

    // the arming check has read the slot by 20 cycles after the window
    wait_cycles(int'(window_end - cycle) + 20);
    slot = table_copy[0];
    slot[95:0] = {random.next(), random.next(), random.next()};
    for (int i = 0; i < 3; i++) apb_write(TABLE + 14'(4 * i), slot[32 * i +: 32]);
    if (tx_armed || cycle + 10 > holdoff.earliest_arm(slot))
      fail("bench: delays of slot 0 not written while it waits for its hold-off");
    fire_periodic(7, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    expect_model("slot 0 written during its passes", '{0, 1, 0, 1}, 0, 0);
    check_sequencer_counts("slot writes");
  endtask

  // the first part of slot_mixing with the core at 80 MHz; a lane reset
  // stands in for the stray marker, because at 80 MHz the 64 cycles that a
  // held marker waits are 32 lane words and overflow its lane as well
  task automatic part_firing_80mhz();
    acq_settings_t c;
    slot_pair_setup(200, 400);
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    slot_sets = 1;
    frontend_on = 1;
    frontend_firing = 0;
    fault_firing = 10;
    fault_lane_reset = 1;
    apb_write(CTRL, 32'h7);
    fire_periodic(20, 540);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    stop_run(1);
    slot_sets = 0;
    expect_model("lane reset in mid-pass at 80 MHz", '{0, 1, 1, 0}, 1, 0);
    if (one_slot_sets != 4) fail($sformatf("%0d of 4 records matched to one slot's frames at 80 MHz", one_slot_sets));

    // acq_run set 20 cycles into the receive window of slot 1's first firing
    fault_firing = -1;
    apb_write(CTRL, 32'h0);
    c = make_settings(4, 3);
    prepare_run(c, 0, 0);
    apb_write(CTRL, 32'h6);
    fire_periodic(5, 540);
    wait_cycles(20);
    apb_write(CTRL, 32'h7);
    fire_periodic(7, 540);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    stop_run(1);
    expect_model("acq_run set in the window of a first firing at 80 MHz", '{1, 0}, 0, 0);
    check_sequencer_counts("firing at 80 MHz");
  endtask

  // the front end leaves out the frames of firings 5 and 13, and answers the
  // next firing 20 and 250 cycles after it instead of 100, so that frames
  // with two firings lie far outside the latency of the others
  task automatic part_double_firing();
    acq_settings_t c;
    bit [31:0] data;
    slot_pair_setup(320, 400);
    frontend_left_out[5] = 1;
    frontend_latency_of[6] = 20;
    frontend_left_out[13] = 1;
    frontend_latency_of[14] = 250;
    c = make_settings(4, 3);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_firing = 0;
    apb_write(CTRL, 32'h7);
    fire_periodic(15, 830);
    fire_periodic(1, 1100);
    fire_periodic(4, 830);
    apb_write(CTRL, 32'h1);
    wait_status_clear(1, 20);
    frontend_on = 0;
    apb_read(FIRE_LATENCY, data);
    $display("FIRE_LATENCY %0d to %0d cycles, frames with one firing at %0d", data[15:0], data[31:16], frontend_latency);
    if (data[15:0] < frontend_latency - 8 || data[31:16] > frontend_latency + 64)
      fail($sformatf("FIRE_LATENCY %0d to %0d takes a frame with two firings (latency 20 or 250)", data[15:0],
                     data[31:16]));
    stop_run(1);
    expect_model("frames of firings 5 and 13 left out", '{0, 0, 0}, 4, 2);
    frontend_left_out.delete();
    frontend_latency_of.delete();
  endtask

  // DR-01 and DR-06: the front end answers each firing long after it, with
  // a trigger inside every window and none after the last slot
  task automatic test_sparse();
    acq_settings_t c;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(1);
    for (int s = 0; s < 6; s++) write_slot(s, random_slot((s % 2) ? 64 + s : 120 + s, 2));
    frontend_latency = 190;
    apb_write(RX_WINDOW, 1500);
    apb_write(REP_HOLDOFF, 2000);
    apb_write(XT_HOLDOFF, 1000);
    apb_write(XT_DISTANCE, 4);
    apb_write(SLOTS, {7'd0, 9'd5, 7'd0, 9'd0});
    lane_skew = '{2, 0, 7, 4};
    c = make_settings(2, 2);
    start_run(c, 0, 0);
    frontend_on = 1;
    frontend_shape = 1;
    apb_write(CTRL, 32'h3);
    for (int i = 0; i < 14; i++) begin
      trigger_pulse();
      wait_cycles(504);
      trigger_pulse();
      wait_cycles(3000);
    end
    frontend_on = 0;
    if (firings_model != 12) fail($sformatf("%0d firings of 6 slots fired twice", firings_model));
    if (missed_model != 16) fail($sformatf("%0d missed triggers, expected 16", missed_model));
    check_sequencer_counts("sparse");
    wait_status_clear(1, 50);
    stop_run(1);
    if (run_records != 6) fail($sformatf("%0d records of 6", run_records));
    part_double_firing();
  endtask

  task automatic test_decimation();
    acq_settings_t c;
    acq_settings_t changed;
    int first;
    int settings [5][2] = '{'{1, 1}, '{1, 2}, '{1, 3}, '{2, 0}, '{2, 1}};
    int dropped;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(1);
    lane_skew = '{1, 0, 3, 2};
    dropped = 0;
    foreach (settings[i]) begin
      c = make_settings(settings[i][0], settings[i][1]);

      // gate and scale corners: empty and single-index gates, thresholds 0
      // and all ones, no shift and a shift past every value
      if (i == 1) begin
        c.peak_start = 100;
        c.peak_end = 20;
        c.tof_start = 0;
        c.tof_end = 127;
        c.tof_threshold = 0;
        c.ascan_shift = 31;
      end
      if (i == 2) begin
        c.peak_start = 64;
        c.peak_end = 64;
        c.tof_start = 90;
        c.tof_end = 10;
        c.ascan_shift = 0;
      end
      if (i == 3) begin
        c.peak_start = 0;
        c.peak_end = 127;
        c.tof_start = 127;
        c.tof_end = 127;
        c.tof_threshold = 32'hFFFF_FFFF;
      end
      start_run(c, 0, 1);
      ready_mode = (i == 0) ? 2 : 1;
      send_frames(settings[i][0] == 1 ? 5 : 6, 0);
      stop_run(1);
      dropped += model_sets - run_records;
    end
    if (dropped == 0) fail("no set was dropped, so dropping went untested");
    else check_status(ST_DROPPED, 1, "decimation");
    check_sticky_irq(ST_DROPPED, "set dropped bit");
    check_sticky_irq(ST_RECORD, "record written bit");

    // settings written while running: the compression of set 0 has started and
    // keeps its settings, set 1 takes the new ones but keeps avg_count 2, and
    // the sets after it are single frames
    c = make_settings(2, 2);
    start_run(c, 0, 0);
    ready_mode = 0;
    send_frames(4, 0);
    first = plans.size() - 2;
    while (plans[first].lanes_started < 4) wait_cycles(10);
    wait_cycles(150);
    changed = make_settings(1, 3);
    apb_write(AVG, {22'd0, 2'(changed.dec_code), 8'(changed.avg_count)});
    apb_write(ASCAN, changed.ascan_shift);
    apb_write(PEAK_GATE, {9'd0, 7'(changed.peak_end), 9'd0, 7'(changed.peak_start)});
    apb_write(TOF_GATE, {9'd0, 7'(changed.tof_end), 9'd0, 7'(changed.tof_start)});
    apb_write(TOF_THRESHOLD, changed.tof_threshold);
    if (plans[first].lanes_done == 4) fail("settings written too late in the set to test their shadowing");
    cfg = changed;
    build_avg = 1;
    commit(make_frame(0));
    commit(make_frame(0));
    stop_run(1);
    if (run_records != 4) fail($sformatf("%0d records of 4 with settings changed while running", run_records));
  endtask

  task automatic test_sequencer();
    bit [127:0] slot;
    bit [31:0] data;
    int apertures [8] = '{0, 64, 120, 8, 127, 40, 72, 100};
    int repeats [8] = '{1, 2, 1, 3, 1, 1, 2, 1};
    int gap;
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    for (int s = 0; s < 8; s++) write_slot(s, random_slot(apertures[s], repeats[s]));
    apb_write(RX_WINDOW, 200);
    apb_write(REP_HOLDOFF, 500);
    apb_write(XT_HOLDOFF, 300);
    apb_write(XT_DISTANCE, 5);
    apb_write(SLOTS, {7'd0, 9'd7, 7'd0, 9'd0});
    apb_write(CTRL, 32'h6);

    // random triggers, inside and after the window
    for (int i = 0; i < 50; i++) begin
      trigger_pulse();
      gap = random.chance(30) ? random.range(10, 150) : random.range(200, 900);
      wait_cycles(gap);
      if (i == 20) begin
        for (int k = 0; k < 6; k++) begin
          apb_read(TABLE + 14'(random.range(0, 31) * 4), data);
        end
      end
      if (i == 30 || i == 40) begin
        wait_armed(2000);
        if (slot_repeat(table_copy[armed_index]) == 1 && slot_order.fired == 0)
          write_slot(armed_index, random_slot(random.range(0, 127), 1));
      end
    end
    wait_cycles(1200);
    check_sequencer_counts("random triggers");
    check_status(ST_MISSED, 1, "random triggers");
    check_status(ST_FIRING, 1, "random triggers");

    // every table word reads back while the sequencer reads it too
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 4; i++) apb_check(TABLE + 14'(16 * s + 4 * i), table_copy[s][32 * i +: 32], 32'hFFFF_FFFF, "table");

    // stop inside a receive window; nothing arms after it
    fire_armed(2000);
    apb_write(CTRL, 32'h0);
    wait_cycles(400);
    wait_status_clear(1, 20);

    // hold-offs and window at their limits
    slot = random_slot(0, 1);
    slot[111:96] = 16'hFFFF;
    write_slot(10, slot);
    write_slot(11, slot);
    slot = random_slot(16, 1);
    slot[111:96] = 16'hFFFF;
    write_slot(12, slot);
    slot = random_slot(32, 1);
    slot[111:96] = 16'h7F00;
    write_slot(13, slot);
    slot = random_slot(64, 1);
    write_slot(14, slot);
    slot = random_slot(96, 1);
    write_slot(15, slot);
    apb_write(RX_WINDOW, 10);
    apb_write(REP_HOLDOFF, 65535);
    apb_write(XT_HOLDOFF, 0);
    apb_write(XT_DISTANCE, 0);
    apb_write(SLOTS, {7'd0, 9'd15, 7'd0, 9'd10});
    apb_write(CTRL, 32'h2);
    fire_armed(200);
    fire_armed(70000);
    apb_write(REP_HOLDOFF, 0);
    apb_write(XT_HOLDOFF, 65535);
    apb_write(XT_DISTANCE, 15);
    fire_armed(200);
    fire_armed(70000);
    apb_write(XT_HOLDOFF, 0);
    apb_write(XT_DISTANCE, 0);
    apb_write(RX_WINDOW, 65535);
    fire_armed(200);
    apb_write(RX_WINDOW, 30);
    fire_armed(70000);
    wait_cycles(200);
    if (slot_order.active) fail("slot_order model still active after the last slot");
    check_sequencer_counts("limits");

    // loop flag and range are taken on the return to start_slot
    apb_write(REP_HOLDOFF, 0);
    apb_write(SLOTS, {7'd0, 9'd2, 7'd0, 9'd0});
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    apb_write(CTRL, 32'h6);
    fire_armed(300);
    apb_write(SLOTS, {7'd0, 9'd6, 7'd0, 9'd5});
    for (int i = 0; i < 8; i++) fire_armed(300);
    apb_write(CTRL, 32'h2);
    for (int i = 0; i < 12 && slot_order.active; i++) fire_armed(300);
    wait_cycles(300);
    if (tx_armed) fail("slot armed after the last pass");
    check_sequencer_counts("loop end");
    wait_status_clear(1, 20);

    sweep_holdoffs();
  endtask

  // a slot that enables element e alone, from a random aperture that holds it
  function automatic bit [127:0] element_slot(int element, int repeat_count);
    bit [127:0] slot;
    slot = random_slot((element + 128 - random.range(0, 15)) % 128, repeat_count);
    slot[111:96] = 16'h0001 << (element % 16);
    return slot;
  endfunction

  task automatic sweep_holdoffs();
    int element;
    int step;
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    apb_write(RX_WINDOW, 4);

    // every element alone and twice, after a firing too far away to hold it:
    // the first firing must arm at once and the second wait for the
    // repetition hold-off, longer than the crosstalk one
    for (int k = 0; k < 128; k++) write_slot(k, element_slot((37 * k) % 128, 2));
    apb_write(REP_HOLDOFF, 150);
    apb_write(XT_HOLDOFF, 70);
    apb_write(XT_DISTANCE, 15);
    apb_write(SLOTS, {7'd0, 9'd127, 7'd0, 9'd0});
    apb_write(CTRL, 32'h2);
    for (int k = 0; k < 256; k++) fire_armed(400);
    wait_cycles(100);
    if (slot_order.active) fail("sequencer model still active after slot 127");
    check_sequencer_counts("every element");

    // a slot armed and stopped before any trigger loads no hold-off, so a
    // neighbour of its element arms at once after a restart
    apb_write(XT_HOLDOFF, 3000);
    write_slot(300, element_slot(45, 1));
    write_slot(301, element_slot(46, 1));
    apb_write(SLOTS, {7'd0, 9'd300, 7'd0, 9'd300});
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h2);
    wait_armed(400);
    wait_cycles(300);
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    if (tx_armed) fail("tx_armed still 1 after seq_run was cleared");
    apb_write(SLOTS, {7'd0, 9'd301, 7'd0, 9'd301});
    apb_write(CTRL, 32'h2);
    fire_armed(100);
    wait_cycles(20);
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);

    // a neighbour at exactly the crosstalk distance and one beyond it, for
    // every distance from 0 to 15, walking round the ring
    apb_write(REP_HOLDOFF, 0);
    apb_write(XT_HOLDOFF, 70);
    element = random.range(0, 127);
    for (int k = 0; k < 128; k++) begin
      write_slot(128 + k, element_slot(element, 1));
      step = (k % 16) + ((k / 16) % 2);
      element = (k % 4 == 3) ? (element + 128 - step) % 128 : (element + step) % 128;
    end
    apb_write(XT_DISTANCE, 0);
    apb_write(SLOTS, {7'd0, 9'd255, 7'd0, 9'd128});
    apb_write(CTRL, 32'h2);
    for (int k = 0; k < 128; k++) begin
      apb_write(XT_DISTANCE, k % 16);
      fire_armed(400);
    end
    wait_cycles(100);
    check_sequencer_counts("crosstalk distances");
    check_status(ST_FIRING, 1, "hold-offs");
    if (missed_model != 0) fail($sformatf("%0d triggers missed on armed slots", missed_model));
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit [13:0] address;
    bit [13:0] rw [12] = '{IRQ_EN, AVG, ASCAN, PEAK_GATE, TOF_GATE, TOF_THRESHOLD, SLOTS, RX_WINDOW, REP_HOLDOFF,
                           XT_HOLDOFF, XT_DISTANCE, CTRL};
    bit [31:0] masks [12] = '{32'hFF00, 32'h3FF, 32'h1F, 32'h7F007F, 32'h7F007F, 32'hFFFF_FFFF, 32'h01FF01FF, 32'hFFFF,
                              32'hFFFF, 32'hFFFF, 32'hF, 32'h7};
    bit [13:0] read_only [13] = '{SET_COUNT, DROPPED_SETS, RESTARTS, OVERFLOWS, MARKER_ERRORS, MISSED_TRIGGERS, FIRINGS,
                                  SEQ_SLOT, RECORDS, SKIPPED_FRAMES, BROKEN_SETS, FIRE_LATENCY, ID};
    bit [13:0] undefined [10] = '{14'h034, 14'h038, 14'h03C, 14'h070, 14'h0F8, 14'h140, 14'h7FC, 14'h1000, 14'h1FFC,
                                  14'h0200};
    int word;
    bit [31:0] value;
    realtime since;

    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    check_reset_values("reset values");

    // read and write, reserved bits read 0
    for (int i = 0; i < 11; i++) begin
      apb_write(rw[i], 32'hFFFF_FFFF);
      apb_check(rw[i], masks[i], 32'hFFFF_FFFF, "all ones");
      value = random.next();
      apb_write(rw[i], value);
      apb_check(rw[i], value & masks[i], 32'hFFFF_FFFF, "random value");
    end
    apb_write(IRQ_EN, 0);
    word = random.range(0, 511);
    apb_read(GAIN + 14'(4 * word), value);
    model.gain[word] = value;
    apb_write(CTRL, 32'h4);
    apb_check(CTRL, 32'h4, 32'hFFFF_FFFF, "seq_loop");
    apb_write(CTRL, 32'h1);
    apb_check(CTRL, 32'h1, 32'hFFFF_FFFF, "acq_run");
    check_status(0, 1, "acq_active");

    // refused while running; coefficients still read
    apb_refused(0, GAIN + 14'(4 * word), 0, 1, "gain read while running");
    apb_refused(1, GAIN + 14'(4 * word), 32'hDEAD_BEEF, 0, "gain write while running");
    apb_refused(1, COEF, 32'h1111, 0, "coefficient write while running");
    apb_check(COEF, 0, 32'h0, "coefficient read while running");
    apb_write(CTRL, 32'h0);
    wait_status_clear(0, 40);
    apb_check(GAIN + 14'(4 * word), model.gain[word], 32'hFFFF_FFFF, "refused gain write changed nothing");

    // coefficients
    for (int i = 0; i < model.coef_count(); i++) begin
      value = random.next();
      apb_write(COEF + 14'(4 * i), value);
      apb_check(COEF + 14'(4 * i), {16'h0000, value[15:0]}, 32'hFFFF_FFFF, "coefficient");
    end
    for (int i = model.coef_count(); i < 16; i++) begin
      apb_refused(0, COEF + 14'(4 * i), 0, 0, "coefficient beyond M - 1");
      apb_refused(1, COEF + 14'(4 * i), 32'h1234, 0, "coefficient beyond M - 1");
    end
    apb_check(COEF, {16'h0000, 16'(model.coef[0])}, 32'hFFFF_FFFF, "refused coefficient write changed nothing");

    // gain memory and firing table, every word of a few channels and slots
    for (int i = 0; i < 64; i++) begin
      word = (i < 32) ? i : random.range(32, 511);
      apb_write(GAIN + 14'(4 * word), random.next());
      apb_check(GAIN + 14'(4 * word), model.gain[word], 32'hFFFF_FFFF, "gain memory");
    end
    for (int s = 0; s < 16; s++) begin
      write_slot(s * 31 % 512, random_slot(random.range(0, 127), random.range(0, 255)));
      for (int i = 0; i < 4; i++)
        apb_check(TABLE + 14'(16 * (s * 31 % 512) + 4 * i), table_copy[s * 31 % 512][32 * i +: 32], 32'hFFFF_FFFF, "table");
    end

    // read-only registers ignore writes without an error
    foreach (read_only[i]) begin
      apb_read(read_only[i], value);
      apb_write(read_only[i], ~value);
      apb_check(read_only[i], value, 32'hFFFF_FFFF, "read-only");
    end

    // undefined addresses
    foreach (undefined[i]) begin
      apb_refused(0, undefined[i], 0, 0, "undefined address");
      apb_refused(1, undefined[i], 32'hFFFF_FFFF, 0, "undefined address");
    end
    apb_check(CTRL, 0, 32'hFFFF_FFFF, "refused writes changed nothing");

    // firing table access while the sequencer runs; a write to the armed slot
    write_slot(0, random_slot(10, 1));
    write_slot(1, random_slot(90, 1));
    apb_write(RX_WINDOW, 300);
    apb_write(REP_HOLDOFF, 0);
    apb_write(XT_HOLDOFF, 0);
    apb_write(XT_DISTANCE, 0);
    apb_write(SLOTS, {7'd0, 9'd1, 7'd0, 9'd0});
    apb_write(CTRL, 32'h6);
    wait_armed(200);
    write_slot(armed_index, random_slot(50, 1));
    for (int i = 0; i < 8; i++) begin
      word = random.range(0, 7);
      apb_check(TABLE + 14'(4 * word), table_copy[word / 4][32 * (word % 4) +: 32], 32'hFFFF_FFFF, "table while running");
    end
    for (int i = 0; i < 4; i++) fire_armed(500);
    check_status(1, 1, "seq_active");

    // missed trigger, sticky bits, irq and W1C
    apb_write(IRQ_EN, 32'h2000);
    fire_armed(500);
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    since = $realtime;
    trigger_pulse();
    expect_irq(1, since, 4, "missed trigger");
    check_status(ST_MISSED, 1, "missed trigger");
    check_status(ST_FIRING, 1, "firing");
    check_sequencer_counts("after missed trigger");
    apb_write(STATUS, 32'h0000_0000);
    check_status(ST_MISSED, 1, "W1C with 0");
    apb_write(STATUS, 32'h0000_2000);
    since = $realtime;
    expect_irq(0, since, 0, "W1C");
    check_status(ST_MISSED, 0, "W1C");
    check_status(ST_FIRING, 1, "W1C of another bit");
    apb_write(STATUS, 32'h0000_4000);
    check_status(ST_FIRING, 0, "W1C");
    apb_write(IRQ_EN, 32'h4000);
    trigger_pulse();
    wait_cycles(40);
    if (irq) fail("irq from a sticky bit whose enable is 0");

    // counters clear when seq_run rises
    apb_write(CTRL, 32'h2);
    check_sequencer_counts("seq_run rises");

    // presetn alone: the APB side and irq clear, the enables stay
    fire_armed(500);
    apb_write(CTRL, 32'h0);
    expect_irq(1, $realtime, 0, "firing");
    presetn = 0;
    #(1000.0);
    presetn = 1;
    since = $realtime;
    expect_irq(1, since, 0, "irq after presetn");
    apb_write(STATUS, 32'hFF00);
    expect_irq(0, $realtime, 0, "W1C of all");

    // presetn while the bus is idle, then an access in the first cycle after it
    @(negedge pclk);
    #(3.0);
    presetn = 0;
    #(100.0);
    presetn = 1;
    apb_check(ID, {16'hACA5, 8'(taps), 8'h03}, 32'hFFFF_FFFF, "first access after presetn on an idle bus");

    // any access while the core domain is in reset is refused
    core_rst_n = 0;
    #(500.0);
    apb_refused(0, ID, 0, 0, "read during core_rst_n");
    apb_refused(1, TOF_THRESHOLD, 32'h1234_5678, 0, "write during core_rst_n");
    apb_refused(0, GAIN, 0, 0, "gain read during core_rst_n");
    core_rst_n = 1;
    repeat (6) @(posedge pclk);
    check_reset_values("after core_rst_n");

    // slot writes during a pass, with frames answering the firings
    basic_setup(0);
    part_slot_writes();
  endtask

  task automatic test_test_mode();
    acq_settings_t c;
    bit [31:0] data;
    bit [31:0] restarts [3];
    power_on_reset(500.0, 500.0, 500.0);
    read_id();
    basic_setup(0);
    write_slot(0, random_slot(20, 1));
    apb_write(RX_WINDOW, 100);
    apb_write(SLOTS, 0);
    apb_write(IRQ_EN, 32'h1000);
    c = make_settings(1, 3);
    start_run(c, 0, 0);
    apb_write(CTRL, 32'h7);
    ready_mode = 2;
    send_frames(1, 0);
    for (int i = 0; i < 20000 && !(res_valid && irq && tx_armed && tx_mux_en != 0); i++) @(posedge core_clk);
    if (!(res_valid && irq && tx_armed && tx_mux_en != 0)) fail("no offered word, irq and armed slot before test mode");

    // a record held in the result memory crosses test mode whole: res_ready
    // is high there while res_valid is held low, so no word may leave
    wait_records_written(1);
    @(posedge core_clk);
    #(1.0);
    test_mode = 1;
    ready_mode = 0;
    wait_cycles(1500);
    @(posedge core_clk);
    #(1.0);
    test_mode = 0;
    wait_records(1, 3000);

    ready_mode = 2;
    send_frames(1, 0);
    for (int i = 0; i < 20000 && !(res_valid && irq && tx_armed && tx_mux_en != 0); i++) @(posedge core_clk);
    if (!(res_valid && irq && tx_armed && tx_mux_en != 0)) fail("no offered word, irq and armed slot after test mode");
    run_open = 0;

    // outputs held low at once, with scan_en 0
    @(posedge core_clk);
    #(1.0);
    test_mode = 1;
    wait_cycles(20);
    trigger_pulse();
    wait_cycles(20);

    // presetn has no effect: accesses on the test clock still complete
    presetn = 0;
    apb_check(ID, {16'hACA5, 8'(taps), 8'h03}, 32'hFFFF_FFFF, "ID with presetn low in test mode");
    apb_read(RESTARTS, restarts[0]);
    presetn = 1;

    // lane resets have no effect
    wait_cycles(2000);
    apb_read(RESTARTS, restarts[1]);
    if (restarts[1] != restarts[0]) fail("RESTARTS moves in test mode without lane resets, so the lane reset block can't be checked");
    lane_rst_n = 4'h0;
    wait_cycles(30);
    lane_rst_n = 4'hF;
    wait_cycles(2000);
    apb_read(RESTARTS, restarts[2]);
    if (restarts[2] != restarts[1]) fail("a lane reset counted a restart in test mode");

    // scan shift
    scan_en = 1;
    for (int i = 0; i < 400; i++) begin
      @(negedge core_clk);
      scan_in = 20'(random.next());
      if (i % 50 == 10) trigger_request = 1;
      if (i % 50 == 12) trigger_request = 0;
    end
    scan_en = 0;
    wait_cycles(10);

    // core_rst_n alone resets every domain in test mode, the APB side
    // included, so an access while it is low gets no pready
    core_rst_n = 0;
    wait_cycles(2);
    @(negedge core_clk);
    psel = 1;
    pwrite = 0;
    paddr = ID;
    @(negedge core_clk);
    penable = 1;
    wait_cycles(24);
    @(negedge core_clk);
    psel = 0;
    penable = 0;
    wait_cycles(4);
    core_rst_n = 1;
    wait_cycles(20);

    // back to functional operation with no other reset
    test_mode = 0;
    scan_in = 0;
    ready_mode = 0;
    repeat (8) @(posedge pclk);
    wait_cycles(16);
    check_reset_values("after test mode");

    // a shift moves every register, and the memory enables with them, so the
    // memories are loaded again before anything is compared
    program_gain(0);
    write_slot(0, random_slot(20, 1));
    program_coefs();
    write_slot(1, random_slot(70, 1));
    apb_write(SLOTS, {7'd0, 9'd1, 7'd0, 9'd0});
    apb_write(CTRL, 32'h2);
    fire_armed(400);
    fire_armed(400);
    apb_write(CTRL, 32'h0);
    wait_status_clear(1, 20);
    c = make_settings(1, 2);
    start_run(c, 0, 0);
    send_frames(3, 0);
    stop_run(1);
    if (run_records != 3) fail($sformatf("%0d records of 3 after test mode", run_records));
  endtask

  task automatic finish_run();
    $display("run %s: %0d records checked, %0d cut by reset, %0d firings, %0d missed triggers, %0d errors", test_name,
             records_total, records_cut, firings_total, missed_model, errors);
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
    foreach (table_copy[i]) table_copy[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    for (int l = 0; l < 4; l++) begin
      lane_period[l] = 25.0 * (1.0 + 0.0002 * l / 3.0);
      lane_phase[l] = random.range(0, 24000) / 1000.0;
    end
    case (test_name)
      "workload": watchdog_us = 400.0;
      "capacity": begin
        core_period = 12.5;
        watchdog_us = 900.0;
      end
      "sequencer": watchdog_us = 3500.0;
      "reset_lengths": watchdog_us = 2000.0;
      "slot_mixing": watchdog_us = 3000.0;
      default: watchdog_us = 1200.0;
    endcase
    fire_log = new(core_period);
    clocks_ready = 1;
    case (test_name)
      "workload": test_workload();
      "capacity": test_capacity();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "lane_errors": test_lane_errors();
      "sparse": test_sparse();
      "decimation": test_decimation();
      "sequencer": test_sequencer();
      "apb": test_apb();
      "test_mode": test_test_mode();
      "gain": test_gain();
      "slot_mixing": test_slot_mixing();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
