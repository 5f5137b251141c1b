module compress_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [6:0]   in_index,
  input  logic [1:0]   in_channel,
  input  logic         group_first,
  input  logic         group_last,
  input  logic         pass_first,

  input  logic [4:0]   ascan_shift,
  input  logic [6:0]   peak_start,
  input  logic [6:0]   peak_end,
  input  logic [6:0]   tof_start,
  input  logic [6:0]   tof_end,
  input  logic [31:0]  tof_threshold,

  output logic         ascan_valid,
  output logic [63:0]  ascan_value,
  output logic [127:0] peak_magnitude,
  output logic [27:0]  peak_index,
  output logic [27:0]  tof_index,
  output logic [3:0]   tof_found,
  input  logic         scan_en
);

  // magnitude stage
  logic        stage_valid_q;
  logic [31:0] magnitude_q;
  logic [6:0]  index_q;
  logic        pass_first_q;
  logic        group_first_q;
  logic        group_end_q;
  logic        peak_open_q;
  logic        peak_first_q;
  logic        tof_open_q;
  logic [4:0]  ascan_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q   <= (in_data ^ {32{in_data[31]}}) + {31'd0, in_data[31]};
    index_q       <= in_index;
    pass_first_q  <= pass_first;
    group_first_q <= group_first;
    group_end_q   <= group_last & (in_channel == 2'd3);
    peak_open_q   <= (in_index >= peak_start) & (in_index <= peak_end);
    peak_first_q  <= in_index == peak_start;
    tof_open_q    <= (in_index >= tof_start) & (in_index <= tof_end);
    ascan_shift_q <= ascan_shift;
  end

  // channel trackers
  // The channels arrive in strict rotation 0 to 3, so each tracker is a
  // four-entry ring that turns once per input. Entry 0 always holds the
  // channel being processed, which keeps a multiplexer out of the peak loop,
  // and after a whole index entry c holds channel c again.
  logic [3:0][31:0] peak_magnitude_q;
  logic [3:0][6:0]  peak_index_q;
  logic [3:0]       tof_found_q;
  logic [3:0][6:0]  tof_index_q;
  logic [3:0][15:0] ascan_max_q;

  logic        peak_take;
  logic [31:0] peak_magnitude_next;
  logic [6:0]  peak_index_next;
  logic        tof_hit;
  logic        tof_found_next;
  logic [6:0]  tof_index_next;
  logic [31:0] scaled;
  logic [15:0] ascan_sample;
  logic [15:0] ascan_max_next;

  assign peak_take = peak_open_q & (peak_first_q | (magnitude_q > peak_magnitude_q[0]));

  always_comb begin
    peak_magnitude_next = peak_magnitude_q[0];
    peak_index_next     = peak_index_q[0];
    if (peak_take) begin
      peak_magnitude_next = magnitude_q;
      peak_index_next     = index_q;
    end else if (pass_first_q) begin
      peak_magnitude_next = '0;
      peak_index_next     = '0;
    end
  end

  assign tof_hit = tof_open_q & (magnitude_q >= tof_threshold);

  always_comb begin
    tof_found_next = tof_found_q[0];
    tof_index_next = tof_index_q[0];
    if (pass_first_q) begin
      tof_found_next = tof_hit;
      tof_index_next = '0;
    end else if (tof_hit & ~tof_found_q[0]) begin
      tof_found_next = 1'b1;
      tof_index_next = index_q;
    end
  end

  // The shift is static during a pass. A local copy keeps the long wire from
  // the shadow register off the A-scan path. Shift and saturation commute
  // with the group maximum, so they are applied to every sample.
  assign scaled       = magnitude_q >> ascan_shift_q;
  assign ascan_sample = (|scaled[31:16]) ? 16'hFFFF : scaled[15:0];

  always_comb begin
    ascan_max_next = ascan_sample;
    if (!group_first_q && ascan_max_q[0] > ascan_sample) begin
      ascan_max_next = ascan_max_q[0];
    end
  end

  // The rings turn only on valid inputs, so they sit behind a clock gate on the registered valid
  // bit. The gate also takes the hold multiplexer out of the peak loop.
  logic tracker_clk;

  clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (stage_valid_q),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    peak_magnitude_q <= {peak_magnitude_next, peak_magnitude_q[3:1]};
    peak_index_q     <= {peak_index_next, peak_index_q[3:1]};
    tof_found_q      <= {tof_found_next, tof_found_q[3:1]};
    tof_index_q      <= {tof_index_next, tof_index_q[3:1]};
    ascan_max_q      <= {ascan_max_next, ascan_max_q[3:1]};
  end

  // group complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ascan_valid <= 1'b0;
    end else begin
      ascan_valid <= stage_valid_q & group_end_q;
    end
  end

  assign ascan_value    = ascan_max_q;
  assign peak_magnitude = peak_magnitude_q;
  assign peak_index     = peak_index_q;
  assign tof_found      = tof_found_q;
  assign tof_index      = tof_index_q;

endmodule
