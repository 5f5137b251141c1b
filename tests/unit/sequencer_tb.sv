`timescale 1ns/1ps

module sequencer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        seq_run = 1'b0;
  logic        seq_loop = 1'b0;
  logic [8:0]  start_slot = '0;
  logic [8:0]  end_slot = '0;
  logic [15:0] rx_window = 16'd20;
  logic [15:0] rep_holdoff = '0;
  logic [15:0] xt_holdoff = '0;
  logic [3:0]  xt_distance = '0;
  logic        tx_trigger = 1'b0;
  logic [15:0] tx_fire;
  logic [95:0] tx_delay;
  logic [47:0] tx_mux_sel;
  logic [15:0] tx_mux_en;
  logic        tx_armed;
  logic        seq_active;
  logic [8:0]  seq_slot;
  logic        fire_event;
  logic        fire_first;
  logic        window_running;
  logic        start_pending;
  logic        missed_trigger_event;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [10:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        scan_en = 1'b0;

  always #3.90625 clk = ~clk;

  sequencer dut (.*);

  int errors = 0;
  int edge_count = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at edge %0d: %s", edge_count, text);
  endtask

  always @(posedge clk) edge_count++;

  // table model and slot fields
  logic [127:0] table_model [512];

  function automatic logic [6:0] element_of(input logic [127:0] slot, input int p);
    int a;
    a = int'(slot[118:112]);
    return 7'((a + ((p - a) % 16 + 16) % 16) % 128);
  endfunction

  function automatic logic [127:0] slot_value(input int aperture, input logic [15:0] enables, input int repeats);
    logic [127:0] v;
    for (int i = 0; i < 4; i++) v[32*i +: 32] = $urandom;
    v[111:96] = enables;
    v[118:112] = 7'(aperture);
    v[126:119] = 8'(repeats);
    return v;
  endfunction

  // host port
  int host_busy = 0;
  logic access_write = 1'b0;
  int access_slot = 0;
  int access_word = 0;
  logic [31:0] access_data = '0;
  int done_edge = -1;

  task automatic host_access(input logic write, input int slot, input int word, input logic [31:0] data,
                             output logic [31:0] rdata);
    int wait_cycles;
    while (host_busy) @(posedge clk);
    host_busy = 1;
    #1;
    host_req = 1'b1;
    host_write = write;
    host_addr = {9'(slot), 2'(word)};
    host_wdata = data;
    access_write = write;
    access_slot = slot;
    access_word = word;
    access_data = data;
    if (write) table_model[slot][32*word +: 32] = data;
    @(posedge clk);
    #1;
    host_req = 1'b0;
    wait_cycles = 1;
    while (!host_done) begin
      @(posedge clk);
      #1;
      wait_cycles++;
      if (wait_cycles > 8) begin
        fail("host access not done within 8 cycles");
        break;
      end
    end
    done_edge = edge_count;
    rdata = host_rdata;
    if (!write && rdata !== table_model[slot][32*word +: 32])
      fail($sformatf("table read slot %0d word %0d gave %h, expected %h", slot, word, rdata, table_model[slot][32*word +: 32]));
    host_busy = 0;
  endtask

  task automatic write_slot(input int slot, input logic [127:0] value);
    logic [31:0] unused;
    for (int w = 0; w < 4; w++) host_access(1'b1, slot, w, value[32*w +: 32], unused);
  endtask

  // hold-off model, values after each edge
  int rep_model [128];
  int xt_model [128];
  int last_fire_edge = -1000000;
  int arm_count = 0;
  int fire_count = 0;
  int missed_count = 0;
  int armed_slots [$];
  logic armed_before = 1'b0;
  int permitted_edge = -1;
  int latency_max = 0;
  int window_at_fire = 0;

  function automatic int distance(input int e, input int f);
    int d;
    d = (e > f) ? e - f : f - e;
    return (d < 128 - d) ? d : 128 - d;
  endfunction

  function automatic bit slot_clear(input logic [127:0] slot);
    for (int p = 0; p < 16; p++) begin
      if (slot[96 + p] && (rep_model[element_of(slot, p)] != 0 || xt_model[element_of(slot, p)] != 0)) return 1'b0;
    end
    return 1'b1;
  endfunction

  int expected_slot = -1;
  bit exact_window = 1'b0;

  // contents that an arming must show, which take a write from the second
  // edge after its host_done, because an arming in the grant cycle or the
  // next still uses the slot read before the write
  logic [127:0] arm_model [512];
  logic [127:0] armed_value;
  typedef struct {
    int slot;
    int word;
    logic [31:0] data;
    int edge_done;
  } table_write_t;
  table_write_t writes_done [$];
  int arm_edge = -1;
  int arm_latency = -1;
  int grant_edge = -1;
  int reread_edge = -1;

  always @(posedge clk) begin
    #0.5;
    if (!rst_n) begin
      foreach (rep_model[e]) rep_model[e] = 0;
      foreach (xt_model[e]) xt_model[e] = 0;
    end else begin
      while (writes_done.size() > 0 && edge_count >= writes_done[0].edge_done + 2) begin
        arm_model[writes_done[0].slot][32*writes_done[0].word +: 32] = writes_done[0].data;
        void'(writes_done.pop_front());
      end
      if (dut.host_grant) grant_edge = edge_count;

      // arm checks use the counters after the previous edge
      if (tx_armed && !armed_before) begin
        logic [127:0] slot;
        slot = arm_model[seq_slot];
        armed_value = slot;
        arm_edge = edge_count;
        arm_count++;
        armed_slots.push_back(int'(seq_slot));
        if (!slot_clear(slot)) fail($sformatf("slot %0d armed with a hold-off running", seq_slot));
        if (edge_count - last_fire_edge < window_at_fire) fail("armed inside the receive window");
        if (tx_delay !== slot[95:0] || tx_mux_en !== slot[111:96]) fail($sformatf("armed outputs differ from slot %0d", seq_slot));
        for (int p = 0; p < 16; p++) begin
          if (tx_mux_sel[3*p +: 3] !== element_of(slot, p) / 16)
            fail($sformatf("slot %0d pulser %0d select %0d, expected %0d", seq_slot, p, tx_mux_sel[3*p +: 3], element_of(slot, p) / 16));
        end
        // with no hold-off and no host traffic the slot read after the window
        // takes a fixed 6 cycles
        if (exact_window && last_fire_edge > 0 && edge_count - last_fire_edge != window_at_fire + 6)
          fail($sformatf("armed %0d cycles after the firing, expected %0d", edge_count - last_fire_edge, window_at_fire + 6));
        if (expected_slot >= 0 && int'(seq_slot) != expected_slot) fail($sformatf("armed slot %0d, expected %0d", seq_slot, expected_slot));
        // after a miss the model fires what was armed, so that the hold-off
        // checks do not report the same miss again
        if (!outputs_match(slot)) armed_value = armed_outputs(slot);
        // a host access that makes the slot be read again counts from its host_done
        if (permitted_edge >= 0 && reread_edge > permitted_edge) permitted_edge = reread_edge;
        arm_latency = (permitted_edge >= 0) ? edge_count - permitted_edge : -1;
        if (permitted_edge >= 0 && edge_count - permitted_edge > latency_max) latency_max = edge_count - permitted_edge;
        if (permitted_edge >= 0 && edge_count - permitted_edge > 6) $display("late arm of slot %0d at edge %0d, permitted at %0d", seq_slot, edge_count, permitted_edge);
        permitted_edge = -1;
        reread_edge = -1;
      end
      armed_before = tx_armed;

      // counters after this edge
      if (tx_fire != 16'd0) begin
        logic [127:0] slot;
        slot = armed_value;
        last_fire_edge = edge_count;
        window_at_fire = int'(rx_window);
        fire_count++;
        for (int e = 0; e < 128; e++) begin
          bit fired;
          bit near;
          fired = 1'b0;
          near = 1'b0;
          for (int p = 0; p < 16; p++) begin
            if (slot[96 + p] && element_of(slot, p) == 7'(e)) fired = 1'b1;
            if (slot[96 + p] && distance(e, int'(element_of(slot, p))) <= int'(xt_distance)) near = 1'b1;
          end
          if (fired) rep_model[e] = int'(rep_holdoff);
          else if (rep_model[e] > 0) rep_model[e]--;
          if (near) xt_model[e] = int'(xt_holdoff);
          else if (xt_model[e] > 0) xt_model[e]--;
        end
        if (tx_fire !== armed_value[111:96]) fail("tx_fire differs from the slot enables");
      end else begin
        for (int e = 0; e < 128; e++) begin
          if (rep_model[e] > 0) rep_model[e]--;
          if (xt_model[e] > 0) xt_model[e]--;
        end
      end
      if (missed_trigger_event) missed_count++;
      if (host_done && access_write) writes_done.push_back('{access_slot, access_word, access_data, edge_count});

      // the busy flags are the counters' nonzero state, cycle by cycle
      for (int e = 0; e < 128; e++) begin
        if (dut.rep_busy_q[e] !== (rep_model[e] != 0) || dut.xt_busy_q[e] !== (xt_model[e] != 0)) begin
          fail($sformatf("element %0d busy flags %b %b, model counters %0d %0d", e, dut.rep_busy_q[e], dut.xt_busy_q[e], rep_model[e], xt_model[e]));
          break;
        end
      end
    end
  end

  // earliest edge at which the next slot could be armed
  task automatic track_permitted(input int slot);
    permitted_edge = -1;
    fork
      begin
        while (!tx_armed) begin
          @(posedge clk);
          #0.6;
          if (!tx_armed && permitted_edge < 0 && edge_count + 1 - last_fire_edge >= window_at_fire && slot_clear(table_model[slot]))
            permitted_edge = edge_count + 1;
        end
      end
    join_none
  endtask

  // trigger with the timing check
  task automatic trigger(output bit fired);
    logic armed_after;
    logic [15:0] enables;
    @(posedge clk);
    #1 tx_trigger = 1'b1;
    @(posedge clk);
    #1 armed_after = tx_armed;
    enables = tx_mux_en;
    tx_trigger = 1'b0;
    fired = armed_after;
    @(posedge clk);
    #1;
    if (tx_fire !== 16'd0) fail("tx_fire one edge after the trigger");
    if (missed_trigger_event !== !armed_after) fail("missed trigger pulse wrong");
    if (armed_after && tx_armed !== 1'b1) fail("tx_armed fell old_slot edge t+2");
    @(posedge clk);
    #1;
    if (armed_after) begin
      if (tx_fire !== enables) fail("tx_fire not the enables at edge t+2");
      if (!fire_event) fail("fire_event missing at edge t+2");
      if (tx_armed) fail("tx_armed still 1 after edge t+2");
    end else if (tx_fire !== 16'd0) begin
      fail("tx_fire without an armed slot");
    end
    @(posedge clk);
    #1;
    if (tx_fire !== 16'd0) fail("tx_fire longer than one cycle");
  endtask

  task automatic wait_armed(input int limit);
    int n;
    n = 0;
    while (!tx_armed && n < limit) begin
      @(posedge clk);
      #1;
      n++;
    end
    if (!tx_armed) fail("no slot armed in time");
  endtask

  // run a pass: each armed slot fired once after a random delay
  task automatic run_firings(input int count, input int next_slot_list [$]);
    bit fired;
    for (int i = 0; i < count; i++) begin
      expected_slot = next_slot_list[i];
      // the first arming of a run waits for the start, which is not a hold-off
      if (i > 0) track_permitted(next_slot_list[i]);
      wait_armed(70000);
      repeat ($urandom_range(0, 4)) @(posedge clk);
      trigger(fired);
      if (!fired) fail("armed slot did not fire");
    end
  endtask

  function automatic bit outputs_match(input logic [127:0] slot);
    if (tx_delay !== slot[95:0] || tx_mux_en !== slot[111:96]) return 1'b0;
    for (int p = 0; p < 16; p++) begin
      if (tx_mux_sel[3*p +: 3] !== element_of(slot, p) / 16) return 1'b0;
    end
    return 1'b1;
  endfunction

  // slot contents that give the armed outputs, with the aperture found from the selects
  function automatic logic [127:0] armed_outputs(input logic [127:0] slot);
    logic [127:0] v;
    v = slot;
    v[95:0] = tx_delay;
    v[111:96] = tx_mux_en;
    for (int a = 0; a < 128; a++) begin
      v[118:112] = 7'(a);
      if (outputs_match(v)) return v;
    end
    return slot;
  endfunction

  // host accesses timed from the slot read of an arming check
  int timed_count = 0;
  int grant_arms = 0;

  // the slot is armed on entry and fired, and the first access is requested
  // for a grant offset cycles after the slot read that follows the window
  task automatic timed_access(input logic write, input int slot, input int first_word, input int word_count,
                              input int offset, input logic [127:0] value);
    logic [127:0] previous;
    logic [31:0] rdata;
    int read_edge;
    int first_grant;
    int wait_cycles;
    bit fired;
    string name;

    name = $sformatf("%s of slot %0d words %0d to %0d from r+%0d", write ? "write" : "read", slot, first_word,
                     first_word + word_count - 1, offset);
    previous = table_model[expected_slot];
    trigger(fired);
    if (!fired) fail({name, ": armed slot did not fire"});
    track_permitted(expected_slot);

    // slot read after the window
    wait_cycles = 0;
    do begin
      @(posedge clk);
      #0.6;
      wait_cycles++;
    end while (!dut.seq_read && wait_cycles < 70000);
    if (!dut.seq_read) fail({name, ": no slot read after the window"});
    read_edge = edge_count;

    if (offset > 1) begin
      repeat (offset - 1) @(posedge clk);
      #0.6;
    end
    for (int w = first_word; w < first_word + word_count; w++) begin
      host_access(write, slot, w, write ? value[32*w +: 32] : 32'd0, rdata);
      if (w == first_word) first_grant = grant_edge;
    end
    if (write && first_grant != read_edge + offset)
      fail($sformatf("%s: granted at r+%0d", name, first_grant - read_edge));
    if (!tx_armed && write && slot == expected_slot) reread_edge = done_edge;
    timed_count++;

    // an arming up to the cycle after the last grant shows the contents before it
    wait_armed(70000);
    if (write && slot == expected_slot && arm_edge <= done_edge + 1) begin
      if (arm_edge >= done_edge) grant_arms++;
      if (word_count == 1 && !outputs_match(previous)) fail({name, ": armed before the write took effect with other contents than before"});
      trigger(fired);
      if (!fired) fail({name, ": armed slot did not fire"});
      track_permitted(expected_slot);
      wait_armed(70000);
    end
    if (!outputs_match(table_model[expected_slot]))
      fail($sformatf("%s: armed at edge %0d after host_done at edge %0d with other contents than the table", name,
                     arm_edge, done_edge));
    if (arm_latency > 6) fail($sformatf("%s: armed %0d cycles after it was permitted", name, arm_latency));
  endtask

  // host traffic during the run, reads anywhere and writes to spare slots
  bit traffic_on = 1'b0;
  int traffic_count = 0;
  int collisions = 0;

  // host requests that met a sequencer read and waited
  always @(posedge clk) if (dut.host_pending_q && dut.seq_read) collisions++;

  initial begin
    logic [31:0] rdata;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (traffic_on && !host_busy) begin
        repeat ($urandom_range(0, 3)) @(posedge clk);
        if ($urandom_range(0, 1)) host_access(1'b0, $urandom_range(0, 12), $urandom_range(0, 3), 32'd0, rdata);
        else host_access(1'b1, $urandom_range(200, 220), $urandom_range(0, 3), $urandom, rdata);
        traffic_count++;
      end
    end
  end

  initial begin
    logic [31:0] rdata;
    int apertures [6] = '{0, 5, 17, 120, 127, 64};
    int sequence_list [$];
    bit fired;
    int missed_before;

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if ($isunknown({tx_fire, tx_delay, tx_mux_sel, tx_mux_en, tx_armed, seq_active, seq_slot, fire_event, missed_trigger_event, host_done}))
      fail("an output is unknown after reset");

    // table contents and read back
    for (int s = 0; s < 512; s++) table_model[s] = 'x;
    for (int s = 0; s < 512; s++) arm_model[s] = 'x;
    for (int s = 0; s < 6; s++) write_slot(s, slot_value(apertures[s], 16'($urandom), 1));
    write_slot(6, slot_value(0, 16'h0001, 1));
    write_slot(7, slot_value(0, 16'h0001, 1));
    write_slot(8, slot_value(0, 16'h0008, 1));
    write_slot(9, slot_value(0, 16'h0010, 1));
    write_slot(10, slot_value(126, 16'h4000, 1));
    write_slot(11, slot_value(0, 16'h0002, 1));
    write_slot(12, slot_value(0, 16'h0004, 1));
    write_slot(510, slot_value(33, 16'h00FF, 1));
    write_slot(511, slot_value(99, 16'hFF00, 1));
    for (int s = 200; s <= 220; s++) write_slot(s, slot_value(0, 16'h0, 1));
    for (int s = 0; s < 13; s++)
      for (int w = 0; w < 4; w++) host_access(1'b0, s, w, 32'd0, rdata);

    // trigger while stopped is dropped and counted
    missed_before = missed_count;
    trigger(fired);
    if (fired || missed_count != missed_before + 1) fail("trigger while stopped not counted");

    // aperture mapping, slots 0 to 5 without loop
    for (int s = 0; s < 6; s++) write_slot(s, slot_value(apertures[s], 16'($urandom), 1));
    start_slot = 9'd0;
    end_slot = 9'd5;
    seq_loop = 1'b0;
    rx_window = 16'd20;
    seq_run = 1'b1;
    exact_window = 1'b1;
    run_firings(6, '{0, 1, 2, 3, 4, 5});
    exact_window = 1'b0;
    repeat (40) @(posedge clk);
    if (seq_active) fail("sequencer still active after end_slot without loop");
    seq_run = 1'b0;
    repeat (3) @(posedge clk);

    // a trigger sampled at the arming edge fires, one edge earlier is dropped
    begin
      int first_fire;
      int target;
      write_slot(0, slot_value(3, 16'h00F0, 3));
      rx_window = 16'd12;
      start_slot = 9'd0;
      end_slot = 9'd0;
      seq_run = 1'b1;
      expected_slot = 0;
      wait_armed(100);
      exact_window = 1'b1;
      trigger(fired);
      first_fire = last_fire_edge;
      missed_before = missed_count;
      target = first_fire + 12 + 6 - 1;
      @(posedge clk);
      #1;
      while (edge_count != target - 1) begin
        @(posedge clk);
        #1;
      end
      tx_trigger = 1'b1;
      repeat (4) @(posedge clk);
      #1 tx_trigger = 1'b0;
      if (missed_count != missed_before + 1 || last_fire_edge != first_fire) fail("trigger one edge before the arming not dropped");
      if (!tx_armed) fail("slot not armed after the early trigger");
      trigger(fired);
      first_fire = last_fire_edge;
      target = first_fire + 12 + 6;
      @(posedge clk);
      #1;
      while (edge_count != target - 1) begin
        @(posedge clk);
        #1;
      end
      tx_trigger = 1'b1;
      @(posedge clk);
      #1 tx_trigger = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      if (last_fire_edge != target + 2) fail($sformatf("trigger at the arming edge %0d fired at %0d", target, last_fire_edge));
      exact_window = 1'b0;
      seq_run = 1'b0;
      repeat (20) @(posedge clk);
    end

    // triggers inside the receive window are missed
    write_slot(0, slot_value(10, 16'h0F0F, 2));
    rx_window = 16'd60;
    start_slot = 9'd0;
    end_slot = 9'd0;
    seq_run = 1'b1;
    expected_slot = 0;
    wait_armed(100);
    trigger(fired);
    missed_before = missed_count;
    repeat (10) @(posedge clk);
    trigger(fired);
    if (fired || missed_count != missed_before + 1) fail("trigger inside the window not counted");
    run_firings(1, '{0});
    repeat (80) @(posedge clk);
    seq_run = 1'b0;
    repeat (3) @(posedge clk);

    // repetition hold-off at its limit, one element fired three times
    rx_window = 16'd10;
    rep_holdoff = 16'd150;
    xt_holdoff = 16'd0;
    write_slot(6, slot_value(0, 16'h0001, 3));
    start_slot = 9'd6;
    end_slot = 9'd6;
    seq_run = 1'b1;
    run_firings(3, '{6, 6, 6});
    seq_run = 1'b0;
    repeat (200) @(posedge clk);

    // crosstalk hold-off: elements 0, 3 (within 3), 4 (free of 0, near 3), wrap to 126 and 1
    rep_holdoff = 16'd0;
    xt_holdoff = 16'd120;
    xt_distance = 4'd3;
    rx_window = 16'd5;
    start_slot = 9'd7;
    end_slot = 9'd12;
    seq_run = 1'b1;
    run_firings(6, '{7, 8, 9, 10, 11, 12});
    seq_run = 1'b0;
    repeat (200) @(posedge clk);

    // the largest distance and both hold-offs together
    xt_distance = 4'd15;
    rep_holdoff = 16'd90;
    xt_holdoff = 16'd70;
    write_slot(8, slot_value(16, 16'h0001, 1));
    write_slot(9, slot_value(0, 16'h0002, 1));
    write_slot(10, slot_value(112, 16'h0002, 1));
    start_slot = 9'd8;
    end_slot = 9'd10;
    seq_run = 1'b1;
    run_firings(3, '{8, 9, 10});
    seq_run = 1'b0;
    repeat (100) @(posedge clk);

    // hold-offs at their largest values, across the wrap of the time base
    rep_holdoff = 16'hFFFF;
    xt_holdoff = 16'hFFFE;
    xt_distance = 4'd1;
    rx_window = 16'd100;
    write_slot(6, slot_value(0, 16'h0001, 2));
    write_slot(7, slot_value(0, 16'h0002, 1));
    start_slot = 9'd6;
    end_slot = 9'd7;
    seq_run = 1'b1;
    run_firings(3, '{6, 6, 7});
    seq_run = 1'b0;
    repeat (10) @(posedge clk);

    // repeats and loop with host traffic
    rep_holdoff = 16'd30;
    xt_holdoff = 16'd30;
    xt_distance = 4'd2;
    rx_window = 16'd15;
    start_slot = 9'd2;
    end_slot = 9'd4;
    seq_loop = 1'b1;
    write_slot(2, slot_value(17, 16'hF0F1, 2));
    write_slot(3, slot_value(120, 16'hFFFF, 0));
    write_slot(4, slot_value(127, 16'h8001, 3));
    traffic_on = 1'b1;
    seq_run = 1'b1;
    sequence_list = '{2, 2, 3, 4, 4, 4, 2, 2, 3, 4, 4, 4, 2, 2};
    run_firings(14, sequence_list);
    seq_loop = 1'b0;
    run_firings(5, '{3, 4, 4, 4, 2});
    run_firings(5, '{2, 3, 4, 4, 4});
    repeat (120) @(posedge clk);
    if (seq_active) fail("loop cleared but the sequencer went on");
    traffic_on = 1'b0;
    seq_run = 1'b0;
    wait (!host_busy);
    repeat (3) @(posedge clk);

    // wrap of the slot number
    rep_holdoff = 16'd0;
    xt_holdoff = 16'd0;
    write_slot(0, slot_value(0, 16'hA5A5, 1));
    start_slot = 9'd510;
    end_slot = 9'd1;
    seq_loop = 1'b0;
    seq_run = 1'b1;
    run_firings(4, '{510, 511, 0, 1});
    repeat (40) @(posedge clk);
    seq_run = 1'b0;
    repeat (3) @(posedge clk);

    // a host write to the armed slot shows at its next reading
    begin
      logic [127:0] old_slot;
      logic [127:0] new_slot;
      old_slot = slot_value(40, 16'h1234, 2);
      new_slot = slot_value(77, 16'h4321, 1);
      write_slot(5, old_slot);
      start_slot = 9'd5;
      end_slot = 9'd5;
      seq_run = 1'b1;
      expected_slot = 5;
      wait_armed(100);
      for (int w = 0; w < 4; w++) host_access(1'b1, 5, w, new_slot[32*w +: 32], rdata);
      repeat (3) @(posedge clk);
      if (tx_delay !== old_slot[95:0] || tx_mux_en !== old_slot[111:96]) fail("armed outputs changed by a host write");
      trigger(fired);
      wait_armed(100);
      if (tx_delay !== new_slot[95:0] || tx_mux_en !== new_slot[111:96]) fail("new contents not taken at the next reading");
    end

    // clearing seq_run while armed disarms at once
    seq_run = 1'b0;
    repeat (3) @(posedge clk);
    if (tx_armed || seq_active) fail("still armed after seq_run cleared");

    // clearing seq_run in the window stops new_slot the window
    write_slot(5, slot_value(40, 16'h1234, 1));
    rx_window = 16'd50;
    seq_run = 1'b1;
    wait_armed(100);
    trigger(fired);
    seq_run = 1'b0;
    repeat (20) @(posedge clk);
    if (!seq_active) fail("stopped inside the receive window");
    repeat (60) @(posedge clk);
    if (seq_active || tx_armed) fail("not stopped new_slot the receive window");

    // core reset while armed clears the outputs and keeps the table
    write_slot(5, slot_value(3, 16'hBEEF, 1));
    rx_window = 16'd10;
    seq_run = 1'b1;
    wait_armed(100);
    #2 rst_n = 1'b0;
    #1;
    if (tx_armed || tx_mux_en != 16'd0 || tx_delay != 96'd0 || tx_mux_sel != 48'd0 || seq_active)
      fail("outputs not cleared by the core reset");
    seq_run = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    armed_before = 1'b0;
    for (int w = 0; w < 4; w++) host_access(1'b0, 5, w, 32'd0, rdata);
    seq_run = 1'b1;
    wait_armed(100);
    seq_run = 1'b0;

    repeat (10) @(posedge clk);

    // writes to the slot under check from r+1 to r+3, and to another slot
    rep_holdoff = 16'd0;
    xt_holdoff = 16'd0;
    xt_distance = 4'd0;
    rx_window = 16'd20;
    write_slot(30, slot_value(0, 16'h0001, 1));
    write_slot(31, slot_value(64, 16'h8001, 1));
    start_slot = 9'd30;
    end_slot = 9'd30;
    seq_loop = 1'b1;
    expected_slot = 30;
    seq_run = 1'b1;
    wait_armed(100);
    for (int offset = 1; offset <= 3; offset++) begin
      for (int w = 0; w < 4; w++) begin
        timed_access(1'b1, 30, w, 1, offset, slot_value($urandom_range(0, 127), 16'($urandom) | 16'h0001, 1));
        timed_access(1'b1, 31, w, 1, offset, slot_value($urandom_range(0, 127), 16'($urandom), 1));
      end
      timed_access(1'b1, 30, 0, 4, offset, slot_value($urandom_range(0, 127), 16'($urandom) | 16'h0001, 1));
    end

    // reads of the slot under check and of another slot
    for (int offset = 1; offset <= 3; offset++) begin
      for (int w = 0; w < 4; w++) begin
        timed_access(1'b0, 30, w, 1, offset, '0);
        timed_access(1'b0, 31, w, 1, offset, '0);
      end
    end

    // the same while the repetition hold-off of element 0 runs, which every write keeps enabled
    seq_run = 1'b0;
    repeat (40) @(posedge clk);
    rep_holdoff = 16'd60;
    write_slot(30, slot_value(0, 16'h0001, 1));
    seq_run = 1'b1;
    wait_armed(100);
    for (int offset = 1; offset <= 44; offset++) begin
      timed_access(1'b1, 30, offset % 4, 1, offset, slot_value(0, 16'($urandom) | 16'h0001, 1));
      timed_access(1'b1, 31, offset % 4, 1, offset, slot_value($urandom_range(0, 127), 16'($urandom), 1));
      timed_access(1'b0, 30, offset % 4, 1, offset, '0);
    end
    timed_access(1'b1, 30, 0, 4, 1, slot_value(0, 16'($urandom) | 16'h0001, 1));
    trigger(fired);
    if (!fired) fail("armed slot did not fire");
    seq_run = 1'b0;
    seq_loop = 1'b0;
    repeat (80) @(posedge clk);
    if (seq_active || tx_armed) fail("not stopped after the timed accesses");

    $display("timed host accesses %0d, armings in the grant cycle of a write to the slot or the next %0d", timed_count, grant_arms);
    $display("firings %0d, arms %0d, missed %0d, host accesses in traffic %0d, waits behind a slot read %0d, arm latency after permitted edge at most %0d",
             fire_count, arm_count, missed_count, traffic_count, collisions, latency_max);
    if (collisions == 0) fail("no host access met a sequencer read");
    if (latency_max > 6) fail("arming later than 6 cycles after it was permitted");
    if (errors == 0) $display("sequencer_tb: 1 passed, 0 failed");
    else $error("sequencer_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #4ms;
    $error("sequencer_tb: timeout");
    $finish;
  end

endmodule
