module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_run,
  input  logic        seq_loop,
  input  logic [8:0]  start_slot,
  input  logic [8:0]  end_slot,
  input  logic [15:0] rx_window,
  input  logic [15:0] rep_holdoff,
  input  logic [15:0] xt_holdoff,
  input  logic [3:0]  xt_distance,
  input  logic        tx_trigger,
  output logic [15:0] tx_fire,
  output logic [95:0] tx_delay,
  output logic [47:0] tx_mux_sel,
  output logic [15:0] tx_mux_en,
  output logic        tx_armed,
  output logic        seq_active,
  output logic [8:0]  seq_slot,
  output logic        fire_event,
  output logic        fire_first,
  output logic        window_running,
  output logic        start_pending,
  output logic        missed_trigger_event,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,
  input  logic        scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ARMED,
    FIRE,
    WINDOW
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [8:0]  slot_q;
  logic [8:0]  slot_d;
  logic [8:0]  end_slot_q;
  logic        loop_q;
  logic        take_settings;
  logic        new_slot;
  logic        start_pending_q;
  logic        seq_run_q;
  logic [7:0]  fired_count_q;
  logic [7:0]  repeat_limit_q;
  logic [15:0] window_count_q;
  logic        arm;
  logic        repeats_done;

  // firing table
  logic        table_low_en_q;
  logic        table_high_en_q;
  logic        table_write_q;
  logic        table_upper_q;
  logic [8:0]  table_addr_q;
  logic [31:0] table_wdata_q;
  logic [63:0] table_low_data;
  logic [63:0] table_high_data;

  sram_sp512x64 u_table_low (
    .clk        (clk),
    .en         (table_low_en_q),
    .write      (table_write_q),
    .addr       (table_addr_q),
    .write_data ({table_wdata_q, table_wdata_q}),
    .write_mask ({{32{table_upper_q}}, {32{~table_upper_q}}}),
    .read_data  (table_low_data)
  );

  sram_sp512x64 u_table_high (
    .clk        (clk),
    .en         (table_high_en_q),
    .write      (table_write_q),
    .addr       (table_addr_q),
    .write_data ({table_wdata_q, table_wdata_q}),
    .write_mask ({{32{table_upper_q}}, {32{~table_upper_q}}}),
    .read_data  (table_high_data)
  );

  // table arbitration, sequencer first
  logic        host_pending_q;
  logic        host_write_q;
  logic [10:0] host_addr_q;
  logic        host_grant;
  logic        seq_read;
  logic        read1_seq_q;
  logic        read2_seq_q;
  logic        read1_host_q;
  logic        read2_host_q;
  logic        slot_valid_q;

  // a host read lands in the read-data registers that hold the slot, which
  // the sequencer then reads again behind it. No host read starts in the
  // cycle after a slot read, so every slot read gets one arming check
  // a host write to the slot under check is done in the cycle after its grant
  // and reaches the macros at the end of it, so the slot is marked invalid and
  // read again from there, even with a slot read in flight
  logic wrote_slot;

  assign wrote_slot = host_done & host_write_q & (host_addr_q[10:2] == slot_q);
  assign seq_read = (state_q == CHECK) & ~read1_seq_q & ~read2_seq_q & (~slot_valid_q | read1_host_q | read2_host_q | wrote_slot);
  assign host_grant = host_pending_q & ~seq_read & ~(read1_seq_q & ~host_write_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
    end else if (host_req) begin
      host_pending_q <= 1'b1;
    end else if (host_grant) begin
      host_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_req) begin
      host_write_q <= host_write;
      host_addr_q <= host_addr;
    end
  end

  // macro inputs take no reset, and the first clock edge in reset clears the
  // enables because their sources are quiet then
  always_ff @(posedge clk) begin
    table_low_en_q <= seq_read | (host_grant & ~host_addr_q[1]);
    table_high_en_q <= seq_read | (host_grant & host_addr_q[1]);
    table_write_q <= host_grant & host_write_q;
    if (seq_read) begin
      table_addr_q <= slot_q;
    end else if (host_grant) begin
      table_addr_q <= host_addr_q[10:2];
    end
    if (host_req) begin
      table_wdata_q <= host_wdata;
      table_upper_q <= host_addr[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_seq_q <= 1'b0;
      read2_seq_q <= 1'b0;
      read1_host_q <= 1'b0;
      read2_host_q <= 1'b0;
      host_done <= 1'b0;
    end else begin
      read1_seq_q <= seq_read;
      read2_seq_q <= read1_seq_q & (state_q == CHECK);
      read1_host_q <= host_grant & ~host_write_q;
      read2_host_q <= read1_host_q;
      host_done <= (host_grant & host_write_q) | read2_host_q;
    end
  end

  always_comb begin
    case (host_addr_q[1:0])
      2'd0: host_rdata = table_low_data[31:0];
      2'd1: host_rdata = table_low_data[63:32];
      2'd2: host_rdata = table_high_data[31:0];
      default: host_rdata = table_high_data[63:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
    end else if (state_q != CHECK) begin
      slot_valid_q <= 1'b0;
    end else if (wrote_slot) begin
      slot_valid_q <= 1'b0;
    end else if (read2_seq_q) begin
      slot_valid_q <= 1'b1;
    end else if (read2_host_q) begin
      slot_valid_q <= 1'b0;
    end
  end

  // slot fields
  logic [95:0]  slot_delay;
  logic [15:0]  slot_enables;
  logic [2:0]   slot_group;
  logic [3:0]   slot_offset;
  logic [7:0]   slot_repeat;
  logic [47:0]  slot_select;
  logic [127:0] slot_elements;

  assign slot_delay = {table_high_data[31:0], table_low_data};
  assign slot_enables = table_high_data[47:32];
  assign slot_offset = table_high_data[51:48];
  assign slot_group = table_high_data[54:52];
  assign slot_repeat = table_high_data[62:55];

  // pulsers below the aperture offset drive the next group
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      slot_select[3*p +: 3] = slot_group + {2'b00, p < 32'(slot_offset)};
    end
  end

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      slot_elements[e] = slot_enables[e % 16] & (slot_select[3*(e%16) +: 3] == 3'(e / 16));
    end
  end

  // hold-off counters
  // each counter is kept as the time at which it reaches 0 and a flag that
  // equals (counter != 0) in every cycle, which is cheaper than a decrement
  logic [127:0]       fired_elements;
  logic [127:0]       near_elements;
  logic [127:0]       near_q;
  logic [15:1]        reach;
  logic [15:0]        time_q;
  logic [15:0]        compare_time_q;
  logic [15:0]        rep_end_time_q;
  logic [15:0]        xt_end_time_q;
  logic [127:0][15:0] rep_end;
  logic [127:0][15:0] xt_end;
  logic [127:0]       rep_busy_q;
  logic [127:0]       xt_busy_q;
  logic               conflict_q;
  logic               check_valid_q;

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      fired_elements[e] = tx_mux_en[e % 16] & (tx_mux_sel[3*(e%16) +: 3] == 3'(e / 16));
    end
  end

  always_comb begin
    for (int j = 1; j < 16; j++) begin
      reach[j] = 32'(xt_distance) >= j;
    end
  end

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      near_elements[e] = fired_elements[e];
      for (int j = 1; j < 16; j++) begin
        near_elements[e] = near_elements[e] | (reach[j] & (fired_elements[(e + j) % 128] | fired_elements[(e + 128 - j) % 128]));
      end
    end
  end

  // the crosstalk mask and both end times are taken at the decision edge,
  // one before the load, so the wide fan-out starts from registers
  // the comparison uses the time one cycle late, which keeps the end time a plain sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_q <= '0;
      time_q <= '0;
      compare_time_q <= '0;
    end else begin
      near_q <= near_elements;
      time_q <= time_q + 16'd1;
      compare_time_q <= time_q;
    end
  end

  // end-time sums
  // They are read only in FIRE, so they load only at the edge into FIRE and the end-time D pins
  // stay still otherwise. The gate also opens in reset, so that the reset is seen at a clock edge.
  logic fire_next;
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (fire_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_end_time_q <= '0;
      xt_end_time_q <= '0;
    end else begin
      rep_end_time_q <= time_q + rep_holdoff;
      xt_end_time_q <= time_q + xt_holdoff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_busy_q <= '0;
      xt_busy_q <= '0;
    end else begin
      for (int e = 0; e < 128; e++) begin
        if (state_q == FIRE && fired_elements[e]) begin
          rep_busy_q[e] <= rep_end_time_q != compare_time_q;
        end else if (rep_end[e] == compare_time_q) begin
          rep_busy_q[e] <= 1'b0;
        end
        if (state_q == FIRE && near_q[e]) begin
          xt_busy_q[e] <= xt_end_time_q != compare_time_q;
        end else if (xt_end[e] == compare_time_q) begin
          xt_busy_q[e] <= 1'b0;
        end
      end
    end
  end

  // Each element's end times load only in the FIRE cycle that starts its hold-off, so they sit behind
  // clock gates whose enables are those load conditions. Most of the time no end time loads at all.
  logic firing;

  assign firing = state_q == FIRE;

  for (genvar e = 0; e < 128; e++) begin : g_end
    logic rep_clk;
    logic xt_clk;

    clock_gate u_rep_gate (
      .clk         (clk),
      .enable      (firing & fired_elements[e]),
      .test_enable (scan_en),
      .gated_clk   (rep_clk)
    );

    clock_gate u_xt_gate (
      .clk         (clk),
      .enable      (firing & near_q[e]),
      .test_enable (scan_en),
      .gated_clk   (xt_clk)
    );

    logic [15:0] rep_end_q;
    logic [15:0] xt_end_q;

    always_ff @(posedge rep_clk) begin
      rep_end_q <= rep_end_time_q;
    end

    always_ff @(posedge xt_clk) begin
      xt_end_q <= xt_end_time_q;
    end

    assign rep_end[e] = rep_end_q;
    assign xt_end[e] = xt_end_q;
  end

  // arming check, one cycle behind the counters and the slot data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_q <= 1'b0;
      check_valid_q <= 1'b0;
    end else begin
      conflict_q <= |(slot_elements & (rep_busy_q | xt_busy_q));
      check_valid_q <= slot_valid_q;
    end
  end

  assign arm = (state_q == CHECK) & seq_run & slot_valid_q & check_valid_q & ~conflict_q;

  // trigger: input register, decision register, output register
  // the input registers reset to 1, so a level held through reset is no trigger
  logic trigger_q;
  logic trigger_prev_q;
  logic trigger_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q <= 1'b1;
      trigger_prev_q <= 1'b1;
    end else begin
      trigger_q <= tx_trigger;
      trigger_prev_q <= trigger_q;
    end
  end

  assign trigger_rise = trigger_q & ~trigger_prev_q;
  assign fire_next = (state_q == ARMED) & trigger_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_trigger_event <= 1'b0;
      fire_event <= 1'b0;
      fire_first <= 1'b0;
      tx_fire <= '0;
    end else begin
      missed_trigger_event <= trigger_rise & ~tx_armed;
      fire_event <= state_q == FIRE;
      fire_first <= (state_q == FIRE) & (fired_count_q == 8'd0);
      tx_fire <= (state_q == FIRE) ? tx_mux_en : 16'd0;
    end
  end

  // armed outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_delay <= '0;
      tx_mux_sel <= '0;
      tx_mux_en <= '0;
      seq_slot <= '0;
      repeat_limit_q <= '0;
    end else if (arm) begin
      tx_delay <= slot_delay;
      tx_mux_sel <= slot_select;
      tx_mux_en <= slot_enables;
      seq_slot <= slot_q;
      repeat_limit_q <= slot_repeat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_armed <= 1'b0;
    end else if (arm) begin
      tx_armed <= 1'b1;
    end else if (state_q == FIRE || state_d == IDLE) begin
      tx_armed <= 1'b0;
    end
  end

  // slot sequence
  assign repeats_done = fired_count_q >= ((repeat_limit_q == 8'd0) ? 8'd1 : repeat_limit_q);

  always_comb begin
    state_d = state_q;
    slot_d = slot_q;
    take_settings = 1'b0;
    new_slot = 1'b0;
    case (state_q)
      IDLE: begin
        if (start_pending_q) begin
          state_d = CHECK;
          slot_d = start_slot;
          take_settings = 1'b1;
          new_slot = 1'b1;
        end
      end
      CHECK: begin
        if (!seq_run) begin
          state_d = IDLE;
        end else if (arm) begin
          state_d = ARMED;
        end
      end
      ARMED: begin
        if (trigger_rise) begin
          state_d = FIRE;
        end else if (!seq_run) begin
          state_d = IDLE;
        end
      end
      FIRE: begin
        state_d = WINDOW;
      end
      default: begin
        if (window_count_q == 16'd0) begin
          state_d = CHECK;
          if (!seq_run) begin
            state_d = IDLE;
          end else if (start_pending_q) begin
            slot_d = start_slot;
            take_settings = 1'b1;
            new_slot = 1'b1;
          end else if (repeats_done) begin
            new_slot = 1'b1;
            if (slot_q != end_slot_q) begin
              slot_d = slot_q + 9'd1;
            end else if (loop_q) begin
              slot_d = start_slot;
              take_settings = 1'b1;
            end else begin
              state_d = IDLE;
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      slot_q <= '0;
      end_slot_q <= '0;
      loop_q <= 1'b0;
      seq_run_q <= 1'b0;
      start_pending_q <= 1'b0;
      fired_count_q <= '0;
      window_count_q <= '0;
    end else begin
      state_q <= state_d;
      slot_q <= slot_d;
      seq_run_q <= seq_run;
      if (take_settings) begin
        end_slot_q <= end_slot;
        loop_q <= seq_loop;
      end
      if (!seq_run || take_settings) begin
        start_pending_q <= 1'b0;
      end else if (!seq_run_q) begin
        start_pending_q <= 1'b1;
      end
      if (state_q == FIRE) begin
        fired_count_q <= fired_count_q + 8'd1;
      end else if (new_slot) begin
        fired_count_q <= '0;
      end
      if (state_q == FIRE) begin
        window_count_q <= rx_window;
      end else if (window_count_q != 16'd0) begin
        window_count_q <= window_count_q - 16'd1;
      end
    end
  end

  assign seq_active = state_q != IDLE;
  assign start_pending = start_pending_q;
  assign window_running = state_q == WINDOW;

endmodule
