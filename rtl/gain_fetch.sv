module gain_fetch (
  input  logic             clk,
  // registers that feed macro inputs clear synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             acq_run,
  input  logic             restart_event,
  input  logic             step_valid,
  input  logic [1:0]       step_channel,
  input  logic [6:0]       step_index,
  output logic             gain_ready,
  output logic [3:0][15:0] lane_gain,
  input  logic             host_req,
  input  logic             host_write,
  input  logic [8:0]       host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_done,
  output logic [31:0]      host_rdata,
  input  logic             scan_en
);

  // fetch requests
  logic run_q;
  logic preload_start;
  logic segment_start;
  logic prefetch_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= acq_run;
    end
  end

  assign preload_start = (acq_run & ~run_q) | restart_event;
  assign segment_start = step_valid & (step_index[1:0] == 2'd0) & (step_channel == 2'd0);

  // prefetch, 16 reads per segment
  // Reads go by lane channel first, so the words that the next segment needs
  // first arrive first. At one step per cycle the last word lands in the cycle
  // before its first use, so this sequence must not gain a cycle of latency.
  logic       fetch_active_q;
  logic       fetch_preload_q;
  logic [3:0] fetch_count_q;
  logic [4:0] fetch_segment_q;
  logic       fetch_issue;
  logic       fetch_preload;
  logic [3:0] fetch_count;
  logic [4:0] fetch_segment;

  assign prefetch_start = segment_start & ~(fetch_active_q & fetch_preload_q);
  assign fetch_issue    = preload_start | prefetch_start | fetch_active_q;
  assign fetch_preload  = preload_start | (fetch_preload_q & ~prefetch_start);

  always_comb begin
    if (preload_start) begin
      fetch_count   = 4'd0;
      fetch_segment = 5'd0;
    end else if (prefetch_start) begin
      fetch_count   = 4'd0;
      fetch_segment = step_index[6:2] + 5'd1;
    end else begin
      fetch_count   = fetch_count_q;
      fetch_segment = fetch_segment_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active_q  <= 1'b0;
      fetch_preload_q <= 1'b0;
      fetch_count_q   <= 4'd0;
      fetch_segment_q <= 5'd0;
    end else begin
      fetch_active_q  <= fetch_issue & (fetch_count != 4'd15);
      fetch_preload_q <= fetch_preload;
      fetch_count_q   <= fetch_count + 4'd1;
      fetch_segment_q <= fetch_segment;
    end
  end

  // host requests wait for a free memory cycle
  logic        host_clk;
  logic        host_pending_q;
  logic        host_write_q;
  logic [8:0]  host_addr_q;
  logic [31:0] host_wdata_q;
  logic        host_issue;

  assign host_issue = host_pending_q & ~fetch_issue;

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_req),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
    end else begin
      host_pending_q <= host_req | (host_pending_q & ~host_issue);
    end
  end

  always_ff @(posedge host_clk) begin
    host_write_q <= host_write;
    host_addr_q  <= host_addr;
    host_wdata_q <= host_wdata;
  end

  // gain memory
  logic        memory_en_q;
  logic        memory_write_q;
  logic [8:0]  memory_addr_q;
  logic [31:0] memory_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_en_q    <= 1'b0;
      memory_write_q <= 1'b0;
    end else begin
      memory_en_q    <= fetch_issue | host_issue;
      memory_write_q <= host_issue & host_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      memory_addr_q <= {fetch_count[1:0], fetch_count[3:2], fetch_segment};
    end else begin
      memory_addr_q <= host_addr_q;
    end
  end

  sram_sp512x32 u_gain_ram (
    .clk        (clk),
    .en         (memory_en_q),
    .write      (memory_write_q),
    .addr       (memory_addr_q),
    .write_data (host_wdata_q),
    .read_data  (memory_read_data)
  );

  // read return, two cycles behind the address
  logic       issued_fetch_q;
  logic       issued_last_q;
  logic       issued_host_read_q;
  logic       issued_host_write_q;
  logic       returning_fetch_q;
  logic       returning_last_q;
  logic       returning_host_read_q;
  logic [3:0] returning_channel_q;
  logic       returning_bank_q;
  logic       loading_fetch_q;
  logic       loading_last_q;
  logic [3:0] loading_channel_q;
  logic       loading_bank_q;
  logic       host_done_q;
  logic       gain_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_fetch_q        <= 1'b0;
      issued_last_q         <= 1'b0;
      issued_host_read_q    <= 1'b0;
      issued_host_write_q   <= 1'b0;
      returning_fetch_q     <= 1'b0;
      returning_last_q      <= 1'b0;
      returning_host_read_q <= 1'b0;
      loading_fetch_q       <= 1'b0;
      loading_last_q        <= 1'b0;
      host_done_q           <= 1'b0;
      gain_ready_q          <= 1'b0;
    end else begin
      issued_fetch_q        <= fetch_issue;
      issued_last_q         <= fetch_issue & fetch_preload & (fetch_count == 4'd15);
      issued_host_read_q    <= host_issue & ~host_write_q;
      issued_host_write_q   <= host_issue & host_write_q;
      returning_fetch_q     <= issued_fetch_q;
      returning_last_q      <= issued_last_q & ~preload_start;
      returning_host_read_q <= issued_host_read_q;
      loading_fetch_q       <= returning_fetch_q;
      loading_last_q        <= returning_last_q & ~preload_start;
      host_done_q           <= issued_host_write_q | returning_host_read_q;
      if (preload_start) begin
        gain_ready_q <= 1'b0;
      end else if (loading_last_q) begin
        gain_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    returning_channel_q <= memory_addr_q[8:5];
    returning_bank_q    <= memory_addr_q[0];
    loading_channel_q   <= returning_channel_q;
    loading_bank_q      <= returning_bank_q;
  end

  assign gain_ready = gain_ready_q;
  assign host_done  = host_done_q;
  assign host_rdata = memory_read_data;

  // segment words by bank (segment parity) and global channel
  logic [31:0] segment [2][16];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar channel = 0; channel < 16; channel++) begin : g_channel
      logic        word_clk;
      logic [31:0] word_q;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (loading_fetch_q & (loading_bank_q == 1'(bank)) & (loading_channel_q == 4'(channel))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= memory_read_data;
      end

      assign segment[bank][channel] = word_q;
    end
  end

  // gain per lane, clamp(G + j * S, 0, 65535)
  logic gain_clk;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0]        word;
    logic signed [18:0] slope;
    logic signed [18:0] sum;
    logic [15:0]        gain_q;

    assign word  = segment[step_index[2]][{2'(lane), step_channel}];
    assign slope = 19'(signed'(word[31:16]));
    assign sum   = $signed({3'b000, word[15:0]})
                 + (step_index[0] ? slope : 19'sd0)
                 + (step_index[1] ? (slope <<< 1) : 19'sd0);

    always_ff @(posedge gain_clk) begin
      if (sum < 0) begin
        gain_q <= 16'd0;
      end else if (sum > 19'sd65535) begin
        gain_q <= 16'hFFFF;
      end else begin
        gain_q <= sum[15:0];
      end
    end

    assign lane_gain[lane] = gain_q;
  end

endmodule
