module lane_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [24:0] lane_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        head_valid,
  output logic [24:0] head_data,
  input  logic        pop,
  output logic        overflow_event,
  output logic        rebase_event,
  input  logic        scan_en
);

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [24:0] storage [32];

  // lane side
  logic [5:0] lane_write_pointer_q;
  logic [5:0] lane_write_gray_q;
  logic [5:0] lane_release_gray;
  logic [5:0] lane_fill;
  logic [2:0] settle_q;
  logic       full_check_q;
  logic       lane_full;
  logic       overflow_toggle_q;
  logic       overflow_armed_q;

  // core side
  logic [5:0] release_gray_q;
  logic [5:0] release_pointer_q;
  logic [5:0] read_pointer_q;
  logic [5:0] fetch_pointer_q;
  logic [5:0] write_gray_core;
  logic [5:0] write_pointer_q;
  logic       lane_ready;
  logic       lane_active_q;
  logic [1:0] release_count_q;
  logic       overflow_toggle_core;
  logic       toggle_delay_q;
  logic       toggle_seen_q;
  logic       head_valid_q;
  logic [24:0] head_data_q;
  logic       overflow_event_q;
  logic       rebase_event_q;

  synchronizer #(
    .WIDTH (6)
  ) u_release_sync (
    .clk      (lane_clk),
    .rst_n    (lane_rst_n),
    .data_in  (release_gray_q),
    .data_out (lane_release_gray)
  );

  assign lane_fill = lane_write_pointer_q - from_gray(lane_release_gray);

  // The core holds its release pointer at 0 while this lane is in reset, so the fill is counted
  // against this lane's own reset epoch once the settle bits have passed.
  assign lane_full = full_check_q && lane_fill == 6'd32;

  // each entry sits behind its own clock gate, opened only in the cycle that writes it
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        entry_clk;
    logic [24:0] storage_q;

    clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (!lane_full && lane_write_pointer_q[4:0] == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage_q <= lane_data;
    end

    assign storage[entry] = storage_q;
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_write_pointer_q <= '0;
      lane_write_gray_q    <= '0;
      settle_q             <= '0;
      full_check_q         <= 1'b0;
      overflow_toggle_q    <= 1'b0;
      overflow_armed_q     <= 1'b1;
    end else begin
      settle_q <= {settle_q[1:0], 1'b1};
      if (settle_q[2]) begin
        full_check_q <= 1'b1;
      end

      // one overflow report per full episode, rearmed by the next accepted word
      if (!lane_full) begin
        lane_write_pointer_q <= lane_write_pointer_q + 6'd1;
        lane_write_gray_q    <= to_gray(lane_write_pointer_q + 6'd1);
        overflow_armed_q     <= 1'b1;
      end else if (overflow_armed_q) begin
        overflow_toggle_q <= ~overflow_toggle_q;
        overflow_armed_q  <= 1'b0;
      end
    end
  end

  // crossings into the core
  synchronizer #(
    .WIDTH (6)
  ) u_write_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (lane_write_gray_q),
    .data_out (write_gray_core)
  );

  // The lane's own reset clears this synchronizer at once, so the core stops
  // using the pointer before its reset jump can arrive. The release still
  // comes through both stages from the first settle bit.
  synchronizer u_lane_state_sync (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .data_in  (settle_q[0]),
    .data_out (lane_ready)
  );

  synchronizer u_overflow_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (overflow_toggle_q),
    .data_out (overflow_toggle_core)
  );

  // The pointer and the toggle take one more register than the lane state, so the jump that a
  // lane reset makes in them is never used before the lane state shows the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      toggle_delay_q  <= 1'b0;
      toggle_seen_q   <= 1'b0;
    end else begin
      write_pointer_q <= from_gray(write_gray_core);
      toggle_delay_q  <= overflow_toggle_core;
      toggle_seen_q   <= toggle_delay_q;
    end
  end

  // core side control
  logic hold;
  logic rebase;
  logic flush;
  logic take;
  logic available;

  assign hold      = !(lane_ready && lane_active_q);
  assign rebase    = lane_ready && !lane_active_q && release_count_q == 2'd3;
  assign flush     = !hold && (toggle_delay_q != toggle_seen_q);
  assign take      = !head_valid_q || pop;
  assign available = fetch_pointer_q != write_pointer_q;

  // rebase after the released lane state has been seen for four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active_q   <= 1'b0;
      release_count_q <= '0;
    end else if (!lane_ready) begin
      lane_active_q   <= 1'b0;
      release_count_q <= '0;
    end else if (!lane_active_q) begin
      if (rebase) begin
        lane_active_q <= 1'b1;
      end else begin
        release_count_q <= release_count_q + 2'd1;
      end
    end
  end

  // read, fetch and head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q  <= '0;
      fetch_pointer_q <= '0;
      head_valid_q    <= 1'b0;
    end else if (hold || flush) begin
      read_pointer_q  <= write_pointer_q;
      fetch_pointer_q <= write_pointer_q;
      head_valid_q    <= 1'b0;
    end else begin
      if (pop && head_valid_q) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      if (take) begin
        head_valid_q <= available;
      end
      if (take && available) begin
        fetch_pointer_q <= fetch_pointer_q + 6'd1;
      end
    end
  end

  // a word is read only once the synchronized write pointer has passed it
  always_ff @(posedge clk) begin
    if (!hold && !flush && take && available) begin
      head_data_q <= storage[fetch_pointer_q[4:0]];
    end
  end

  // The pointer sent to the lane walks one step a cycle towards the read pointer, so a flush or
  // a rebase never changes more than one bit of the Gray code at a time. While the lane is in
  // reset it is held at 0 instead. That jump is made while the lane's synchronizer of it is held
  // in the same reset, and it gives the lane a pointer of its own epoch after the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer_q <= '0;
      release_gray_q    <= '0;
    end else if (!lane_ready) begin
      release_pointer_q <= '0;
      release_gray_q    <= '0;
    end else if (release_pointer_q != read_pointer_q) begin
      release_pointer_q <= release_pointer_q + 6'd1;
      release_gray_q    <= to_gray(release_pointer_q + 6'd1);
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_event_q <= 1'b0;
      rebase_event_q   <= 1'b0;
    end else begin
      overflow_event_q <= flush;
      rebase_event_q   <= rebase;
    end
  end

  assign head_valid     = head_valid_q;
  assign head_data      = head_data_q;
  assign overflow_event = overflow_event_q;
  assign rebase_event   = rebase_event_q;

endmodule
