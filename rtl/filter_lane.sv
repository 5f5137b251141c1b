module filter_lane #(
  parameter int TAPS = 24
) (
  input  logic                                clk,
  // registers that feed macro inputs clear synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [(TAPS / 2 + TAPS % 2)*16-1:0] coef,
  input  logic                                coef_load,
  input  logic                                step_valid,
  input  logic [1:0]                          step_channel,
  input  logic [6:0]                          step_index,
  // taps older than the frame are masked by the sample index instead
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                step_frame_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                step_set_first,
  input  logic                                step_set_last,
  input  logic                                step_buffer,
  input  logic [11:0]                         step_sample,
  input  logic [15:0]                         gain,
  output logic                                set_done,
  input  logic                                read_en,
  input  logic                                read_buffer,
  input  logic [8:0]                          read_addr,
  output logic [31:0]                         read_data,
  input  logic                                scan_en
);

  localparam int NCOEF = TAPS / 2 + TAPS % 2;
  localparam int LINE_LENGTH = 4 * (TAPS - 1) + 1;
  localparam int GROUP = 2;
  localparam int GROUPS = (NCOEF + GROUP - 1) / GROUP;
  localparam int GROUP_WIDTH = 33 + $clog2(GROUP);

  // coefficient copy
  // Each lane registers its own copy so that the long wire from the register
  // file has a whole cycle. The copy lags by one cycle, which does no harm
  // because the register file takes coefficient writes only while acquisition
  // is stopped. It is clocked only in the cycle after a write and around the
  // core reset, when coef_load is 1.
  logic                coef_clk;
  logic [NCOEF*16-1:0] coef_q;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_q <= coef;
  end

  // step capture
  logic        input_clk;
  logic        input_valid_q;
  logic [11:0] input_sample_q;
  logic [6:0]  input_index_q;
  logic [1:0]  input_channel_q;
  logic        input_set_first_q;
  logic        input_set_last_q;
  logic        input_buffer_q;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= step_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_sample_q    <= step_sample;
    input_index_q     <= step_index;
    input_channel_q   <= step_channel;
    input_set_first_q <= step_set_first;
    input_set_last_q  <= step_set_last;
    input_buffer_q    <= step_buffer;
  end

  // gain capture
  // The gain arrives from the far gain fetch with a whole cycle of wire, so it
  // is captured with no logic in front, and the step waits here beside it.
  logic        capture_clk;
  logic        capture_valid_q;
  logic [15:0] capture_gain_q;
  logic [11:0] capture_sample_q;
  logic [6:0]  capture_index_q;
  logic [1:0]  capture_channel_q;
  logic        capture_set_first_q;
  logic        capture_last_q;
  logic        capture_buffer_q;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_gain_q      <= gain;
    capture_sample_q    <= input_sample_q;
    capture_index_q     <= input_index_q;
    capture_channel_q   <= input_channel_q;
    capture_set_first_q <= input_set_first_q;
    capture_last_q      <= input_set_last_q & (input_index_q == 7'd127) & (input_channel_q == 2'd3);
    capture_buffer_q    <= input_buffer_q;
  end

  // time-gain compensation
  // The clamp to 16 bits is not built. A 12-bit sample times a 16-bit gain,
  // shifted right by 12, always fits in 16 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] compensated;
  /* verilator lint_on UNUSEDSIGNAL */

  assign compensated = $signed(capture_sample_q) * $signed({1'b0, capture_gain_q});

  // delay line
  logic               line_clk;
  logic               line_valid_q;
  logic signed [15:0] line_q [LINE_LENGTH];
  logic [6:0]         line_index_q;
  logic [1:0]         line_channel_q;
  logic               line_set_first_q;
  logic               line_last_q;
  logic               line_buffer_q;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (capture_valid_q),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge line_clk) begin
    line_q[0] <= compensated[27:12];
    for (int i = 1; i < LINE_LENGTH; i++) begin
      line_q[i] <= line_q[i-1];
    end
    line_index_q     <= capture_index_q;
    line_channel_q   <= capture_channel_q;
    line_set_first_q <= capture_set_first_q;
    line_last_q      <= capture_last_q;
    line_buffer_q    <= capture_buffer_q;
  end

  // symmetric pre-add, taps before sample 0 of the frame read 0
  logic signed [16:0] pair_sum [NCOEF];

  for (genvar k = 0; k < NCOEF; k++) begin : g_pair
    localparam int FAR = TAPS - 1 - k;
    logic signed [15:0] near_tap;

    assign near_tap = (int'(line_index_q) >= k) ? line_q[4*k] : 16'sd0;

    if (FAR == k) begin : g_center
      assign pair_sum[k] = 17'(near_tap);
    end else begin : g_both
      logic signed [15:0] far_tap;

      assign far_tap = (int'(line_index_q) >= FAR) ? line_q[4*FAR] : 16'sd0;
      assign pair_sum[k] = near_tap + far_tap;
    end
  end

  logic               pair_clk;
  logic               pair_valid_q;
  logic signed [16:0] pair_q [NCOEF];
  logic [8:0]         pair_addr_q;
  logic               pair_set_first_q;
  logic               pair_last_q;
  logic               pair_buffer_q;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (line_valid_q),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= line_valid_q;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_q           <= pair_sum;
    pair_addr_q      <= {line_index_q, line_channel_q};
    pair_set_first_q <= line_set_first_q;
    pair_last_q      <= line_last_q;
    pair_buffer_q    <= line_buffer_q;
  end

  // accumulator read, issued so that its data meet the filter sum
  // An address is read again only a whole frame (512 steps) after its write
  // was issued, so the read-modify-write needs no forwarding.
  logic [1:0] accumulate_read_q;
  logic [8:0] accumulate_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_read_q <= 2'b00;
    end else begin
      accumulate_read_q[0] <= line_valid_q & ~line_set_first_q & ~line_buffer_q;
      accumulate_read_q[1] <= line_valid_q & ~line_set_first_q & line_buffer_q;
    end
  end

  assign accumulate_addr = pair_addr_q;

  // coefficient products
  // A whole 17 x 16 product does not fit in one stage, so each coefficient is
  // multiplied in its two bytes and the halves are joined in the next stage.
  logic signed [24:0] low_product [NCOEF];
  logic signed [24:0] high_product [NCOEF];

  for (genvar k = 0; k < NCOEF; k++) begin : g_product
    assign low_product[k]  = pair_q[k] * $signed({1'b0, coef_q[16*k +: 8]});
    assign high_product[k] = pair_q[k] * $signed(coef_q[16*k+8 +: 8]);
  end

  logic               product_clk;
  logic               product_valid_q;
  logic signed [24:0] low_product_q [NCOEF];
  logic signed [24:0] high_product_q [NCOEF];
  logic [8:0]         product_addr_q;
  logic               product_set_first_q;
  logic               product_last_q;
  logic               product_buffer_q;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (pair_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= pair_valid_q;
    end
  end

  always_ff @(posedge product_clk) begin
    low_product_q       <= low_product;
    high_product_q      <= high_product;
    product_addr_q      <= pair_addr_q;
    product_set_first_q <= pair_set_first_q;
    product_last_q      <= pair_last_q;
    product_buffer_q    <= pair_buffer_q;
  end

  // products summed in pairs
  logic signed [GROUP_WIDTH-1:0] group_sum [GROUPS];

  always_comb begin
    for (int j = 0; j < GROUPS; j++) begin
      group_sum[j] = '0;
      for (int k = j * GROUP; k < NCOEF && k < (j + 1) * GROUP; k++) begin
        group_sum[j] = group_sum[j] + (GROUP_WIDTH'(high_product_q[k]) <<< 8) + GROUP_WIDTH'(low_product_q[k]);
      end
    end
  end

  logic                          group_clk;
  logic                          group_valid_q;
  logic signed [GROUP_WIDTH-1:0] group_q [GROUPS];
  logic [8:0]                    group_addr_q;
  logic                          group_set_first_q;
  logic                          group_last_q;
  logic                          group_buffer_q;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge group_clk) begin
    group_q           <= group_sum;
    group_addr_q      <= product_addr_q;
    group_set_first_q <= product_set_first_q;
    group_last_q      <= product_last_q;
    group_buffer_q    <= product_buffer_q;
  end

  // accumulate
  // The accumulator enters above the 15 bits that the filter scaling drops,
  // so one sum gives accumulator + (filter sum >>> 15), wrapped to 32 bits.
  logic [31:0]        ping_read_data;
  logic [31:0]        pong_read_data;
  logic [31:0]        accumulator;
  logic signed [46:0] total;

  assign accumulator = group_set_first_q ? 32'd0 : (group_buffer_q ? pong_read_data : ping_read_data);

  always_comb begin
    total = {accumulator, 15'd0};
    for (int j = 0; j < GROUPS; j++) begin
      total = total + 47'(group_q[j]);
    end
  end

  logic        write_clk;
  logic [1:0]  write_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic        set_done_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (group_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'b00;
    end else begin
      write_q[0] <= group_valid_q & ~group_buffer_q;
      write_q[1] <= group_valid_q & group_buffer_q;
    end
  end

  always_ff @(posedge write_clk) begin
    write_addr_q <= group_addr_q;
    write_data_q <= total[46:15];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_done_q <= 1'b0;
    end else begin
      set_done_q <= group_valid_q & group_last_q;
    end
  end

  assign set_done = set_done_q;

  // averaging buffers, port A serving accumulate and compression reads
  logic       ping_read_en;
  logic       pong_read_en;
  logic [8:0] ping_read_addr;
  logic [8:0] pong_read_addr;

  assign ping_read_en   = accumulate_read_q[0] | (read_en & ~read_buffer);
  assign pong_read_en   = accumulate_read_q[1] | (read_en & read_buffer);
  assign ping_read_addr = accumulate_read_q[0] ? accumulate_addr : read_addr;
  assign pong_read_addr = accumulate_read_q[1] ? accumulate_addr : read_addr;

  sram_tp512x32 u_avg_ping (
    .clk        (clk),
    .read_en    (ping_read_en),
    .read_addr  (ping_read_addr),
    .read_data  (ping_read_data),
    .write_en   (write_q[0]),
    .write_addr (write_addr_q),
    .write_data (write_data_q)
  );

  sram_tp512x32 u_avg_pong (
    .clk        (clk),
    .read_en    (pong_read_en),
    .read_addr  (pong_read_addr),
    .read_data  (pong_read_data),
    .write_en   (write_q[1]),
    .write_addr (write_addr_q),
    .write_data (write_data_q)
  );

  // compression read data
  logic [1:0] read_buffer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_q <= 2'b00;
    end else begin
      read_buffer_q <= {read_buffer_q[0], read_buffer};
    end
  end

  assign read_data = read_buffer_q[1] ? pong_read_data : ping_read_data;

endmodule
