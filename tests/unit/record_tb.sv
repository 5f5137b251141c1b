`timescale 1ns / 1ps

module record_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // settings and deskew side
  logic [1:0]  decimation;
  logic [4:0]  ascan_shift;
  logic [6:0]  peak_start;
  logic [6:0]  peak_end;
  logic [6:0]  tof_start;
  logic [6:0]  tof_end;
  logic [31:0] tof_threshold;
  logic        claim;
  logic        claim_buffer;
  logic [31:0] set_number;
  logic [15:0] restarts;
  logic [15:0] dropped_sets;
  logic [15:0] overflows;
  logic [15:0] marker_errors;
  logic [15:0] not_ready_max;
  logic        set_done;
  logic        compress_busy;
  logic        res_ready;

  // averaging buffers
  logic             read_en;
  logic             read_buffer;
  logic [8:0]       read_addr;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] macro_out;
  logic [31:0]      lane_memory [4][2][512];

  always @(posedge clk) begin
    if (read_en) begin
      for (int lane = 0; lane < 4; lane++) begin
        macro_out[lane] <= lane_memory[lane][read_buffer][read_addr];
      end
    end
    read_data <= macro_out;
  end

  // slices
  logic             slice_valid;
  logic [6:0]       slice_index;
  logic [1:0]       slice_channel;
  logic             slice_group_first;
  logic             slice_group_last;
  logic             slice_pass_first;
  logic [1:0]       slice_decimation;
  logic [4:0]       slice_ascan_shift;
  logic [6:0]       slice_peak_start;
  logic [6:0]       slice_peak_end;
  logic [6:0]       slice_tof_start;
  logic [6:0]       slice_tof_end;
  logic [31:0]      slice_tof_threshold;
  logic [3:0]       ascan_valid;
  logic [3:0][63:0] ascan_value;
  logic [3:0][127:0] peak_magnitude;
  logic [3:0][27:0] peak_index;
  logic [3:0][27:0] tof_index;
  logic [3:0][3:0]  tof_found;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    compress_slice u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (slice_valid),
      .in_data        (read_data[lane]),
      .in_index       (slice_index),
      .in_channel     (slice_channel),
      .group_first    (slice_group_first),
      .group_last     (slice_group_last),
      .pass_first     (slice_pass_first),
      .ascan_shift    (slice_ascan_shift),
      .peak_start     (slice_peak_start),
      .peak_end       (slice_peak_end),
      .tof_start      (slice_tof_start),
      .tof_end        (slice_tof_end),
      .tof_threshold  (slice_tof_threshold),
      .ascan_valid    (ascan_valid[lane]),
      .ascan_value    (ascan_value[lane]),
      .peak_magnitude (peak_magnitude[lane]),
      .peak_index     (peak_index[lane]),
      .tof_index      (tof_index[lane]),
      .tof_found      (tof_found[lane]),
      .scan_en        (1'b0)
    );
  end

  logic        record_event;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;

  record u_record (
    .clk                 (clk),
    .rst_n               (rst_n),
    .decimation          (decimation),
    .ascan_shift         (ascan_shift),
    .peak_start          (peak_start),
    .peak_end            (peak_end),
    .tof_start           (tof_start),
    .tof_end             (tof_end),
    .tof_threshold       (tof_threshold),
    .claim               (claim),
    .claim_buffer        (claim_buffer),
    .claim_slot          (9'd0),
    .claim_fired         (1'b0),
    .set_number          (set_number),
    .restarts            (restarts),
    .dropped_sets        (dropped_sets),
    .overflows           (overflows),
    .marker_errors       (marker_errors),
    .not_ready_max       (not_ready_max),
    .set_done            (set_done),
    .compress_busy       (compress_busy),
    .read_en             (read_en),
    .read_buffer         (read_buffer),
    .read_addr           (read_addr),
    .slice_valid         (slice_valid),
    .slice_index         (slice_index),
    .slice_channel       (slice_channel),
    .slice_group_first   (slice_group_first),
    .slice_group_last    (slice_group_last),
    .slice_pass_first    (slice_pass_first),
    .slice_decimation    (slice_decimation),
    .slice_ascan_shift   (slice_ascan_shift),
    .slice_peak_start    (slice_peak_start),
    .slice_peak_end      (slice_peak_end),
    .slice_tof_start     (slice_tof_start),
    .slice_tof_end       (slice_tof_end),
    .slice_tof_threshold (slice_tof_threshold),
    .ascan_valid         (ascan_valid[0]),
    .ascan_value         (ascan_value),
    .peak_magnitude      (peak_magnitude),
    .peak_index          (peak_index),
    .tof_index           (tof_index),
    .tof_found           (tof_found),
    .record_event        (record_event),
    .res_data            (res_data),
    .res_valid           (res_valid),
    .res_last            (res_last),
    .res_ready           (res_ready),
    .scan_en             (1'b0)
  );

  // reference records
  int unsigned expected_words [$];
  int unsigned expected_lengths [$];
  int unsigned written_words [$];
  int unsigned written_lengths [$];
  int          errors = 0;

  function automatic logic [31:0] magnitude(logic [31:0] value);
    return value[31] ? (~value + 32'd1) : value;
  endfunction

  task automatic add_expected_record(input logic buffer_select, input logic [31:0] header_set,
                                     input logic [31:0] header_counters, input logic [15:0] header_not_ready);
    int unsigned length;
    int unsigned d;
    logic [31:0] words [$];
    logic [31:0] peak_value [16];
    int unsigned peak_at [16];
    int unsigned tof_at [16];
    logic        found [16];
    logic [15:0] scan [16][128];

    d      = 1 << decimation;
    length = 36 + 1024 / d;

    for (int ch = 0; ch < 16; ch++) begin
      logic [31:0] m;
      logic        seen;
      peak_value[ch] = 0;
      peak_at[ch]    = 0;
      tof_at[ch]     = 0;
      found[ch]      = 1'b0;
      seen           = 1'b0;
      for (int n = 0; n < 128; n++) begin
        m = magnitude(lane_memory[ch / 4][buffer_select][4 * n + ch % 4]);
        if (n >= peak_start && n <= peak_end && (!seen || m > peak_value[ch])) begin
          peak_value[ch] = m;
          peak_at[ch]    = n;
          seen           = 1'b1;
        end
        if (!found[ch] && n >= tof_start && n <= tof_end && m >= tof_threshold) begin
          found[ch]  = 1'b1;
          tof_at[ch] = n;
        end
      end
      for (int g = 0; g < 128 / d; g++) begin
        logic [31:0] largest;
        logic [31:0] scaled;
        largest = 0;
        for (int n = g * d; n < g * d + d; n++) begin
          m = magnitude(lane_memory[ch / 4][buffer_select][4 * n + ch % 4]);
          if (m > largest) largest = m;
        end
        scaled       = largest >> ascan_shift;
        scan[ch][g]  = (scaled > 32'd65535) ? 16'hFFFF : scaled[15:0];
      end
    end

    words.push_back({16'hACA5, 16'(length)});
    words.push_back(header_set);
    words.push_back(header_counters);
    words.push_back({14'd0, decimation, header_not_ready});
    for (int g = 0; g < 128 / d; g++) begin
      for (int w = 0; w < 8; w++) begin
        words.push_back({scan[2 * w + 1][g], scan[2 * w][g]});
      end
    end
    for (int ch = 0; ch < 16; ch++) begin
      words.push_back(peak_value[ch]);
      words.push_back({16'd0, found[ch], 7'(tof_at[ch]), 1'b0, 7'(peak_at[ch])});
    end
    if (words.size() != length) begin
      $error("reference length %0d against %0d", words.size(), length);
      errors++;
    end
    foreach (words[i]) begin
      expected_words.push_back(words[i]);
      written_words.push_back(words[i]);
    end
    expected_lengths.push_back(length);
    written_lengths.push_back(length);
  endtask

  // stand-in sample data with ties, zeros and the most negative value
  function automatic logic [31:0] random_value(int style);
    logic [31:0] value;
    int          pick;
    pick = $urandom_range(0, 99);
    case (style)
      0: value = $urandom;
      1: value = 32'($signed($urandom_range(0, 4000)) - 2000);
      default: begin
        if (pick < 10) value = 32'h8000_0000;
        else if (pick < 25) value = 0;
        else if (pick < 45) value = 32'd5000;
        else if (pick < 60) value = -32'd5000;
        else if (pick < 70) value = 32'h7FFF_FFFF;
        else value = 32'($signed($urandom_range(0, 1 << 20)) - (1 << 19));
      end
    endcase
    return value;
  endfunction

  task automatic fill_buffer(input logic buffer_select);
    int style;
    style = $urandom_range(0, 2);
    for (int lane = 0; lane < 4; lane++) begin
      for (int a = 0; a < 512; a++) begin
        lane_memory[lane][buffer_select][a] = random_value(style);
      end
    end
  endtask

  task automatic randomize_settings(input int forced_decimation);
    decimation    = (forced_decimation >= 0) ? 2'(forced_decimation) : 2'($urandom_range(0, 3));
    ascan_shift   = ($urandom_range(0, 1) == 1) ? 5'($urandom_range(0, 8)) : 5'($urandom);
    peak_start    = 7'($urandom);
    peak_end      = ($urandom_range(0, 3) == 0) ? 7'($urandom) : 7'($urandom_range(peak_start, 127));
    tof_start     = 7'($urandom);
    tof_end       = ($urandom_range(0, 3) == 0) ? 7'($urandom) : 7'($urandom_range(tof_start, 127));
    case ($urandom_range(0, 4))
      0: tof_threshold = 0;
      1: tof_threshold = 32'hFFFF_FFFF;
      2: tof_threshold = 32'd5000;
      3: tof_threshold = 32'($urandom_range(0, 1 << 20));
      default: tof_threshold = $urandom;
    endcase
  endtask

  // deskew and filter lane stand-in
  logic accumulating = 1'b0;
  int   claims = 0;
  int   drops = 0;
  int   quick_claims = 0;
  int   late_set_done = -1;
  int   cycle = 0;
  logic busy_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic tick(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  int spurious_pending = 0;

  task automatic complete_set(input int forced_decimation, input bit quick);
    logic [31:0] header_set;
    logic [15:0] header_restarts;
    logic [15:0] header_dropped;
    logic [15:0] header_overflows;
    logic [15:0] header_marker_errors;
    logic [15:0] header_not_ready;
    if (quick && compress_busy) begin
      while (spurious_pending != 0) tick(1);
      while (compress_busy) tick(1);
      quick_claims++;
    end
    if (compress_busy) begin
      // the set is dropped, yet its last write still raises set_done
      drops++;
      spurious_pending++;
      fork
        begin
          tick($urandom_range(1, 40));
          set_done = 1'b1;
          tick(1);
          set_done = 1'b0;
          spurious_pending--;
        end
      join_none
      return;
    end
    if (spurious_pending != 0) begin
      while (spurious_pending != 0) tick(1);
      if (quick) quick_claims--;
    end
    fill_buffer(accumulating);
    randomize_settings(forced_decimation);
    header_set           = $urandom;
    header_restarts      = 16'($urandom);
    header_dropped       = 16'($urandom);
    header_overflows     = 16'($urandom);
    header_marker_errors = 16'($urandom);
    header_not_ready     = 16'($urandom);
    claim         = 1'b1;
    claim_buffer  = accumulating;
    set_number    = header_set;
    restarts      = header_restarts;
    dropped_sets  = header_dropped;
    overflows     = header_overflows;
    marker_errors = header_marker_errors;
    not_ready_max = header_not_ready;
    tick(1);
    claim = 1'b0;
    if (!compress_busy) begin
      $error("compress_busy did not rise after the claim");
      errors++;
    end
    claims++;
    // the deskew counters move on after the claim
    set_number    = $urandom;
    restarts      = 16'($urandom);
    dropped_sets  = 16'($urandom);
    overflows     = 16'($urandom);
    marker_errors = 16'($urandom);
    not_ready_max = 16'($urandom);
    tick($urandom_range(0, 40));
    add_expected_record(accumulating, header_set,
                        {header_marker_errors[7:0], header_overflows[7:0], header_dropped[7:0], header_restarts[7:0]},
                        header_not_ready);
    set_done = 1'b1;
    tick(1);
    set_done = 1'b0;
    // settings written during the pass must not reach it
    randomize_settings(-1);
    // the next set accumulates in the other buffer
    accumulating = ~accumulating;
    fill_buffer(accumulating);
  endtask

  // link side
  int ready_mode = 0;
  int stall_left = 0;

  always @(posedge clk) begin
    #1;
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = ($urandom_range(0, 1) == 1);
      2: res_ready = ($urandom_range(0, 9) != 0);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          res_ready = 1'b0;
        end else if ($urandom_range(0, 999) == 0) begin
          stall_left = $urandom_range(500, 4000);
          res_ready  = 1'b0;
        end else begin
          res_ready = ($urandom_range(0, 3) != 0);
        end
      end
    endcase
  end

  // link checks
  int   words_in_record = 0;
  int   records_out = 0;
  logic held_valid = 1'b0;
  logic [31:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!res_valid || res_data != held_data || res_last != held_last)) begin
        $error("res_data or res_last changed while the word was refused");
        errors++;
      end
      held_valid <= res_valid & ~res_ready;
      held_data  <= res_data;
      held_last  <= res_last;
      if (res_valid && res_ready) begin
        if (expected_words.size() == 0) begin
          $error("unexpected word %h", res_data);
          errors++;
        end else begin
          logic [31:0] want;
          logic        want_last;
          want      = expected_words.pop_front();
          want_last = (words_in_record == expected_lengths[0] - 1);
          if (res_data !== want || res_last !== want_last) begin
            $error("record %0d word %0d: got %h last %b, expected %h last %b",
                   records_out, words_in_record, res_data, res_last, want, want_last);
            errors++;
          end
          if (want_last) begin
            void'(expected_lengths.pop_front());
            words_in_record = 0;
            records_out++;
          end else begin
            words_in_record++;
          end
        end
      end
    end
  end

  // result memory write side, busy and record_event
  int   written_in_record = 0;
  logic expect_event = 1'b0;
  int   events = 0;
  int   fill = 0;
  int   largest_fill = 0;
  int   room_stalls = 0;
  logic [8:0] next_write = 0;
  logic [8:0] next_read = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (expect_event) begin
        if (!record_event || compress_busy) begin
          $error("record_event %b and compress_busy %b after the last write", record_event, compress_busy);
          errors++;
        end
      end else if (record_event) begin
        $error("record_event without a last write");
        errors++;
      end
      if (record_event) events++;
      expect_event <= 1'b0;

      if (u_record.state_q == 3'd3 && u_record.group_boundary && !u_record.room_group) room_stalls++;
      if (u_record.u_result_ram.read_en) begin
        if (u_record.u_result_ram.read_addr !== next_read) begin
          $error("result read at %0d, expected %0d", u_record.u_result_ram.read_addr, next_read);
          errors++;
        end
        next_read = next_read + 1;
        fill--;
      end
      if (u_record.u_result_ram.write_en) begin
        logic [31:0] want;
        fill++;
        if (fill > 512) begin
          $error("result memory overrun");
          errors++;
        end
        if (u_record.u_result_ram.write_addr !== next_write) begin
          $error("result write at %0d, expected %0d", u_record.u_result_ram.write_addr, next_write);
          errors++;
        end
        next_write = next_write + 1;
        if (fill > largest_fill) largest_fill = fill;
        if (!compress_busy) begin
          $error("result write while not busy");
          errors++;
        end
        if (written_words.size() == 0) begin
          $error("unexpected result write");
          errors++;
        end else begin
          want = written_words.pop_front();
          if (u_record.u_result_ram.write_data !== want) begin
            $error("write %0d of a record: got %h, expected %h", written_in_record,
                   u_record.u_result_ram.write_data, want);
            errors++;
          end
          if (written_in_record == written_lengths[0] - 1) begin
            void'(written_lengths.pop_front());
            written_in_record = 0;
            expect_event <= 1'b1;
          end else begin
            written_in_record++;
          end
        end
      end
    end
  end

  // averaging buffer reads follow the claimed buffer in address order
  logic [8:0] next_fetch = 0;
  logic       claimed_buffer;

  always @(posedge clk) begin
    if (claim) claimed_buffer <= claim_buffer;
    if (rst_n && read_en) begin
      if (read_addr !== next_fetch || read_buffer !== claimed_buffer || !compress_busy) begin
        $error("buffer read %0d of buffer %b, expected %0d of %b", read_addr, read_buffer, next_fetch, claimed_buffer);
        errors++;
      end
      next_fetch <= next_fetch + 1;
    end
  end

  // pass length at decimation 1 with the link always ready
  int   pass_start_cycle = 0;
  int   longest_fast_pass = 0;
  logic ready_throughout = 1'b0;

  always @(posedge clk) begin
    if (u_record.pass_start) begin
      pass_start_cycle <= cycle;
      ready_throughout <= 1'b1;
    end else if (!res_ready) begin
      ready_throughout <= 1'b0;
    end
    if (record_event && ready_throughout && slice_decimation == 2'd0 && cycle - pass_start_cycle > longest_fast_pass) begin
      longest_fast_pass <= cycle - pass_start_cycle;
    end
  end

  initial begin
    claim        = 1'b0;
    claim_buffer = 1'b0;
    set_done     = 1'b0;
    res_ready    = 1'b0;
    fill_buffer(0);
    fill_buffer(1);
    randomize_settings(-1);
    tick(5);
    rst_n = 1'b1;
    tick(5);

    // every decimation back to back, link always ready
    ready_mode = 0;
    for (int d = 0; d < 8; d++) begin
      complete_set(d % 4, 1'b1);
    end
    // sets completing during a pass are dropped
    for (int i = 0; i < 24; i++) begin
      ready_mode = i % 4;
      complete_set((i % 3 == 0) ? i % 4 : -1, i % 5 == 0);
      tick($urandom_range(0, 900));
    end
    // long link stalls fill the result memory mid-pass
    ready_mode = 3;
    for (int i = 0; i < 16; i++) begin
      complete_set(-1, i % 2 == 1);
      if (i % 4 == 0) begin
        ready_mode = 3;
        stall_left = 3000;
      end
      tick($urandom_range(0, 300));
    end
    ready_mode = 2;
    while (compress_busy) tick(1);
    tick(100);
    ready_mode = 0;
    while (expected_words.size() != 0 && cycle < 2_000_000) tick(1);
    tick(20);

    // a core reset cuts a record short and empties the result memory
    ready_mode = 1;
    complete_set(3, 1'b0);
    while (words_in_record < 40) tick(1);
    rst_n = 1'b0;
    tick(1);
    if (res_valid || res_last || res_data != 0 || compress_busy) begin
      $error("outputs not idle in reset");
      errors++;
    end
    claims--;
    expected_words.delete();
    expected_lengths.delete();
    written_words.delete();
    written_lengths.delete();
    words_in_record   = 0;
    written_in_record = 0;
    fill              = 0;
    next_write        = 0;
    next_read         = 0;
    next_fetch        = 0;
    tick(12);
    rst_n = 1'b1;
    tick(3);
    if (res_valid) begin
      $error("result word offered after reset with an empty memory");
      errors++;
    end
    complete_set(1, 1'b0);
    while (compress_busy) tick(1);
    while (expected_words.size() != 0 && cycle < 2_000_000) tick(1);
    tick(20);

    if (expected_words.size() != 0) begin
      $error("%0d words never arrived", expected_words.size());
      errors++;
    end
    if (events != claims || records_out != claims) begin
      $error("claims %0d, record events %0d, records out %0d", claims, events, records_out);
      errors++;
    end
    if (longest_fast_pass == 0 || longest_fast_pass > 1100) begin
      $error("pass at decimation 1 took %0d cycles", longest_fast_pass);
      errors++;
    end
    if (largest_fill < 505 || room_stalls == 0) begin
      $error("result memory never filled (%0d words, %0d stalled cycles)", largest_fill, room_stalls);
      errors++;
    end
    if (drops == 0 || quick_claims == 0) begin
      $error("no dropped set (%0d) or no claim right after busy (%0d)", drops, quick_claims);
      errors++;
    end
    $display("records %0d, dropped sets %0d, quick claims %0d, longest pass at decimation 1: %0d cycles",
             records_out, drops, quick_claims, longest_fast_pass);
    $display("largest result memory fill %0d, cycles a group waited for room %0d", largest_fill, room_stalls);
    if (errors == 0) $display("PASS record_tb");
    else $display("FAIL record_tb: %0d errors", errors);
    $finish;
  end

endmodule
