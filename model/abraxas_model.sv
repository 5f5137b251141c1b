package abraxas_model_pkg;

  // compression settings of one record
  typedef struct {
    int unsigned avg_count;
    int unsigned dec_code;
    int unsigned ascan_shift;
    int unsigned peak_start;
    int unsigned peak_end;
    int unsigned tof_start;
    int unsigned tof_end;
    bit [31:0]   tof_threshold;
  } acq_settings_t;

  // firings that a frame saw, and the slot, repeat number and set boundary
  // of the last
  typedef struct {
    int firings;
    int slot;
    int repeat_number;
    bit boundary;
  } frame_tag_t;

  // one frame as sent on the four lanes, with its filter output and its tag
  class frame_data;
    int id;
    int sample[16][128];
    int filtered[16][128];
    frame_tag_t tag;

    function new(int id);
      this.id = id;
      tag = '{firings: 0, slot: 0, repeat_number: 0, boundary: 0};
    endfunction

    // lane word 2n carries channels 0 and 1 of index n, word 2n + 1 channels 2 and 3
    function bit [23:0] lane_word(int lane, int word);
      int n;
      int ch;
      bit [11:0] first;
      bit [11:0] second;
      n = word / 2;
      ch = 4 * lane + 2 * (word % 2);
      first = sample[ch][n][11:0];
      second = sample[ch + 1][n][11:0];
      return {second, first};
    endfunction
  endclass

  // accumulators of one averaging set
  class set_data;
    int first_frame;
    int frame_count;
    bit fired;
    int slot;
    bit [31:0] acc[16][128];
  endclass

  class acq_model;
    int taps;
    int coef[16];
    bit [31:0] gain[512];

    function new(int taps);
      this.taps = taps;
      foreach (coef[i]) coef[i] = 0;
      foreach (gain[i]) gain[i] = 32'h0000_1000;
    endfunction

    function int coef_count();
      return (taps + 1) / 2;
    endfunction

    // time-gain compensation of sample x of global channel ch at index n
    function int tgc(int x, int ch, int n);
      bit [31:0] entry;
      int g;
      longint product;
      entry = gain[32 * ch + n / 4];
      g = int'(entry[15:0]) + (n % 4) * int'($signed(entry[31:16]));
      if (g < 0) g = 0;
      if (g > 65535) g = 65535;
      product = longint'(x) * longint'(g);
      product = product >>> 12;
      if (product < -32768) product = -32768;
      if (product > 32767) product = 32767;
      return int'(product);
    endfunction

    function int tap(int k);
      int i;
      i = (k < taps - 1 - k) ? k : taps - 1 - k;
      return coef[i];
    endfunction

    // filter output of every channel and index; taps before index 0 see zero
    function void filter_frame(frame_data f);
      int t[128];
      longint sum;
      for (int ch = 0; ch < 16; ch++) begin
        for (int n = 0; n < 128; n++) t[n] = tgc(f.sample[ch][n], ch, n);
        for (int n = 0; n < 128; n++) begin
          sum = 0;
          for (int k = 0; k < taps; k++) begin
            if (n - k >= 0) sum += longint'(tap(k)) * longint'(t[n - k]);
          end
          sum = sum >>> 15;
          f.filtered[ch][n] = int'(sum);
        end
      end
    endfunction

    // averaging: the first frame writes, later frames add modulo 2^32
    function set_data accumulate(frame_data frames[$]);
      set_data s;
      s = new();
      s.first_frame = frames[0].id;
      s.frame_count = frames.size();
      s.fired = frames[0].tag.firings != 0;
      s.slot = s.fired ? frames[0].tag.slot : 0;
      foreach (frames[i]) begin
        for (int ch = 0; ch < 16; ch++) begin
          for (int n = 0; n < 128; n++) begin
            if (i == 0) s.acc[ch][n] = frames[i].filtered[ch][n];
            else s.acc[ch][n] = s.acc[ch][n] + frames[i].filtered[ch][n];
          end
        end
      end
      return s;
    endfunction

    static function bit [31:0] magnitude(bit [31:0] v);
      return v[31] ? (~v + 32'd1) : v;
    endfunction

    static function int record_length(int unsigned dec_code);
      return 36 + 1024 / (1 << dec_code);
    endfunction

    // full record; header words 2 and 3 carry the given counts
    function void compress(set_data s, acq_settings_t cfg, bit [31:0] set_number, bit [31:0] counts,
                           bit [15:0] not_ready, output bit [31:0] words[$]);
      int d;
      int groups;
      bit [31:0] m;
      bit [31:0] group_max;
      bit [31:0] scaled;
      bit [15:0] ascan[16][128];
      bit [31:0] peak[16];
      int peak_index[16];
      int tof_index[16];
      bit tof_found[16];
      bit peak_seen;

      d = 1 << cfg.dec_code;
      groups = 128 / d;
      words.delete();
      words.push_back({16'hACA5, 16'(record_length(cfg.dec_code))});
      words.push_back(set_number);
      words.push_back(counts);
      words.push_back({4'd0, s.fired, 9'(s.slot), 2'(cfg.dec_code), not_ready});

      for (int ch = 0; ch < 16; ch++) begin
        peak[ch] = 0;
        peak_index[ch] = 0;
        peak_seen = 0;
        tof_index[ch] = 0;
        tof_found[ch] = 0;
        for (int n = 0; n < 128; n++) begin
          m = magnitude(s.acc[ch][n]);
          if (n >= cfg.peak_start && n <= cfg.peak_end && (!peak_seen || m > peak[ch])) begin
            peak[ch] = m;
            peak_index[ch] = n;
            peak_seen = 1;
          end
          if (!tof_found[ch] && n >= cfg.tof_start && n <= cfg.tof_end && m >= cfg.tof_threshold) begin
            tof_found[ch] = 1;
            tof_index[ch] = n;
          end
        end
        for (int g = 0; g < groups; g++) begin
          group_max = 0;
          for (int j = 0; j < d; j++) begin
            m = magnitude(s.acc[ch][d * g + j]);
            if (m > group_max) group_max = m;
          end
          scaled = group_max >> cfg.ascan_shift;
          ascan[ch][g] = (scaled > 32'd65535) ? 16'hFFFF : scaled[15:0];
        end
      end

      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < 8; i++) words.push_back({ascan[2 * i + 1][g], ascan[2 * i][g]});
      end

      for (int ch = 0; ch < 16; ch++) begin
        words.push_back(peak[ch]);
        words.push_back({16'd0, tof_found[ch], 7'(tof_index[ch]), 1'b0, 7'(peak_index[ch])});
      end
    endfunction
  endclass

  // Each firing is seen by the first frame to start after it. A frame starts
  // between 8 cycles before and 64 cycles after its marker arrives on the last
  // lane, so a firing inside that span makes the frame's tag uncertain. The
  // firing time is edge t + 2, where tx_armed falls.
  class firing_log;
    typedef struct {
      realtime fire_time;
      int slot;
      int repeat_number;
      bit boundary;
      int counts;
    } firing_t;

    firing_t pending[$];
    firing_t last;
    bit fired_once;
    real core_period;
    real latency_low;
    real latency_high;

    // set boundaries, counted at every firing whether a run is on or not;
    // core_rst_n and a sequencer start begin them again
    bit after_reset;
    bit after_start;
    int previous_slot;
    int spacing;
    int since_boundary;

    function new(real core_period);
      this.core_period = core_period;
      fired_once = 0;
      core_reset();
    endfunction

    // earlier firings are seen by no frame
    function void clear();
      pending.delete();
      latency_low = 0;
      latency_high = -1;
    endfunction

    // core_rst_n: the sequencer and the grid start again as well
    function void core_reset();
      clear();
      after_reset = 1;
      after_start = 0;
      previous_slot = 0;
      spacing = 1;
      since_boundary = 0;
    endfunction

    // acq_run rising: earlier firings are seen by no frame, except the one
    // whose receive window still runs, which counts twice
    function void run_start(bit window_running);
      clear();
      if (window_running && fired_once) begin
        pending.push_back(last);
        pending.push_back(last);
      end
    endfunction

    // seq_run set: the next firing is a boundary, on any slot, and counts as
    // two firings for its frame
    function void seq_start();
      after_start = 1;
    endfunction

    // A firing is a boundary after core_rst_n, after a sequencer start, at
    // repeat 0 of a slot other than the one fired before, and avg_count
    // firings after the last boundary, counted with avg_count as it stood at
    // that boundary's firing. Returns whether the firing is a boundary.
    function bit fire(realtime fire_time, int slot, int repeat_number, int avg_count);
      firing_t f;
      f.fire_time = fire_time;
      f.slot = slot;
      f.repeat_number = repeat_number;
      f.counts = after_start ? 2 : 1;
      f.boundary = after_reset || after_start || (repeat_number == 0 && slot != previous_slot) ||
                   since_boundary + 1 >= spacing;
      if (f.boundary) begin
        spacing = (avg_count == 0) ? 1 : avg_count;
        since_boundary = 0;
      end else begin
        since_boundary++;
      end
      after_reset = 0;
      after_start = 0;
      previous_slot = slot;
      pending.push_back(f);
      last = f;
      fired_once = 1;
      return f.boundary;
    endfunction

    // a frame starts whose marker arrived on its last lane at marker_time
    function frame_tag_t frame_start(realtime marker_time, output bit uncertain);
      frame_tag_t tag;
      real latency;
      tag = '{firings: 0, slot: 0, repeat_number: 0, boundary: 0};
      uncertain = 0;
      while (pending.size() > 0 && pending[0].fire_time <= marker_time - 8.0 * core_period) begin
        tag.firings += pending[0].counts;
        tag.slot = pending[0].slot;
        tag.repeat_number = pending[0].repeat_number;
        tag.boundary = pending[0].boundary;
        latency = (marker_time - pending[0].fire_time) / core_period;
        void'(pending.pop_front());
      end
      if (pending.size() > 0 && pending[0].fire_time <= marker_time + 64.0 * core_period) uncertain = 1;
      if (tag.firings == 1) begin
        if (latency_high < 0 || latency - 8.0 < latency_low) latency_low = latency - 8.0;
        if (latency_high < 0 || latency + 64.0 > latency_high) latency_high = latency + 64.0;
      end
      return tag;
    endfunction

    // FIRE_LATENCY must read a minimum of at least latency_low and a maximum
    // of at most latency_high; none taken yet reads 0x0000FFFF
    function bit latency_allowed(bit [31:0] value);
      if (latency_high < 0) return value == 32'h0000_FFFF;
      return real'(value[15:0]) >= latency_low && real'(value[31:16]) <= latency_high
             && value[15:0] <= value[31:16];
    endfunction
  endclass

  typedef enum {
    FRAME_ADDED,
    FRAME_BEGAN,
    FRAME_SKIPPED
  } frame_action_t;

  // set decisions at each frame start from the frame's tag; with no set in
  // progress a frame that continues the chain also begins one, and every set
  // that begins takes avg_count as its length
  class set_builder;
    bit chain;
    bit chain_fired;
    int set_length;
    int set_frames[$];
    frame_tag_t set_tag;
    frame_action_t action;
    bit broke;
    int skipped_frames;
    int broken_sets;

    function new();
      run_start();
    endfunction

    // acq_run rising: counters clear and no set is in progress
    function void run_start();
      restart();
      skipped_frames = 0;
      broken_sets = 0;
    endfunction

    // a realignment, or the end of a run: the set in progress is discarded
    function void restart();
      chain = 0;
      chain_fired = 0;
      set_tag = '{firings: 0, slot: 0, repeat_number: 0, boundary: 0};
      set_frames.delete();
      action = FRAME_SKIPPED;
      broke = 0;
    endfunction

    function frame_action_t frame_start(int id, frame_tag_t tag, int avg_count);
      bit fired;
      bit continues;
      bit begins;
      fired = tag.firings != 0;
      if (fired) continues = chain && chain_fired && tag.firings == 1 && (tag.repeat_number != 0 || tag.slot == set_tag.slot);
      else continues = chain && !chain_fired;
      begins = !fired || tag.boundary || avg_count <= 1;
      broke = 0;

      if (set_frames.size() > 0 && continues) begin
        action = FRAME_ADDED;
        set_frames.push_back(id);
      end else begin
        if (set_frames.size() > 0) begin
          broke = 1;
          broken_sets = (broken_sets < 65535) ? broken_sets + 1 : broken_sets;
          set_frames.delete();
        end
        if (continues || begins) begin
          action = FRAME_BEGAN;
          set_frames.push_back(id);
          set_length = (avg_count == 0) ? 1 : avg_count;
          set_tag = tag;
        end else begin
          action = FRAME_SKIPPED;
          skipped_frames = (skipped_frames < 65535) ? skipped_frames + 1 : skipped_frames;
        end
      end
      chain = action != FRAME_SKIPPED;
      chain_fired = fired;
      return action;
    endfunction

    // the frame that started last was received whole; a complete set gives
    // its frames in order, and the frame after it may continue into a new set
    function bit frame_end(output int frames[$], output frame_tag_t tag);
      frames.delete();
      tag = set_tag;
      if (action == FRAME_SKIPPED || set_frames.size() < set_length) return 0;
      frames = set_frames;
      set_frames.delete();
      return 1;
    endfunction
  endclass

  // firing table slot fields
  function automatic bit [15:0] slot_enables(bit [127:0] slot);
    return slot[111:96];
  endfunction

  function automatic int slot_aperture(bit [127:0] slot);
    return int'(slot[118:112]);
  endfunction

  function automatic int slot_repeat(bit [127:0] slot);
    return (slot[126:119] == 0) ? 1 : int'(slot[126:119]);
  endfunction

  // element driven by pulser p for aperture start a
  function automatic int pulser_element(int a, int p);
    return (a + (((p - a) % 16) + 16) % 16) % 128;
  endfunction

  function automatic bit [47:0] slot_mux_sel(bit [127:0] slot);
    bit [47:0] sel;
    for (int p = 0; p < 16; p++) sel[3 * p +: 3] = 3'(pulser_element(slot_aperture(slot), p) / 16);
    return sel;
  endfunction

  function automatic int element_distance(int e, int f);
    int d;
    d = (e > f) ? e - f : f - e;
    return (d < 128 - d) ? d : 128 - d;
  endfunction

  // hold-off counters, kept as the first edge at which each counter is 0
  class holdoff_model;
    longint rep_zero[128];
    longint xt_zero[128];

    function new();
      foreach (rep_zero[e]) begin
        rep_zero[e] = 0;
        xt_zero[e] = 0;
      end
    endfunction

    // counters load at edge load_edge and count down by one each cycle
    function void fire(bit [127:0] slot, longint load_edge, int rep_holdoff, int xt_holdoff, int xt_distance);
      bit fired[128];
      int a;
      foreach (fired[e]) fired[e] = 0;
      a = slot_aperture(slot);
      for (int p = 0; p < 16; p++) if (slot[96 + p]) fired[pulser_element(a, p)] = 1;
      for (int e = 0; e < 128; e++) begin
        if (fired[e]) rep_zero[e] = load_edge + rep_holdoff;
        for (int f = 0; f < 128; f++) begin
          if (fired[f] && element_distance(e, f) <= xt_distance) xt_zero[e] = load_edge + xt_holdoff;
        end
      end
    endfunction

    // earliest edge at which every element the slot enables is free
    function longint earliest_arm(bit [127:0] slot);
      longint t;
      int a;
      int e;
      t = 0;
      a = slot_aperture(slot);
      for (int p = 0; p < 16; p++) begin
        if (slot[96 + p]) begin
          e = pulser_element(a, p);
          if (rep_zero[e] > t) t = rep_zero[e];
          if (xt_zero[e] > t) t = xt_zero[e];
        end
      end
      return t;
    endfunction
  endclass

  // slot order of the sequencer
  class sequence_model;
    int start_slot;
    int end_slot;
    bit loop;
    int slot;
    int fired;
    bit active;

    function void start(int start_slot, int end_slot, bit loop);
      this.start_slot = start_slot;
      this.end_slot = end_slot;
      this.loop = loop;
      slot = start_slot;
      fired = 0;
      active = 1;
    endfunction

    // after a firing of a slot with repeat count r; the range and loop flag
    // are taken again on every return to start_slot
    function void after_firing(int r, int next_start, int next_end, bit next_loop);
      fired++;
      if (fired < r) return;
      fired = 0;
      if (slot != end_slot) begin
        slot = (slot + 1) % 512;
      end else if (loop) begin
        start_slot = next_start;
        end_slot = next_end;
        loop = next_loop;
        slot = start_slot;
      end else begin
        active = 0;
      end
    endfunction
  endclass

endpackage
