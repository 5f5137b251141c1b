module regfile #(
  parameter int TAPS = 24
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                host_req,
  input  logic                host_write,
  input  logic [13:0]         host_addr,
  input  logic [31:0]         host_wdata,
  output logic                host_done,
  output logic [31:0]         host_rdata,
  output logic                host_error,

  output logic                acq_run,
  output logic                seq_run,
  output logic                seq_loop,
  output logic [7:0]          avg_count,
  output logic [1:0]          decimation,
  output logic [4:0]          ascan_shift,
  output logic [6:0]          peak_start,
  output logic [6:0]          peak_end,
  output logic [6:0]          tof_start,
  output logic [6:0]          tof_end,
  output logic [31:0]         tof_threshold,
  output logic [8:0]          start_slot,
  output logic [8:0]          end_slot,
  output logic [15:0]         rx_window,
  output logic [15:0]         rep_holdoff,
  output logic [15:0]         xt_holdoff,
  output logic [3:0]          xt_distance,
  output logic [(TAPS/2+TAPS%2)*16-1:0] coef,
  output logic                coef_load,

  input  logic                acq_active,
  input  logic                seq_active,
  input  logic [8:0]          seq_slot,
  input  logic [31:0]         set_number,
  input  logic [15:0]         restarts,
  input  logic [15:0]         dropped_sets,
  input  logic [15:0]         overflows,
  input  logic [15:0]         marker_errors,
  input  logic                overflow_event,
  input  logic                marker_error_event,
  input  logic                restart_event,
  input  logic                drop_event,
  input  logic                record_event,
  input  logic                missed_trigger_event,
  input  logic                fire_event,
  input  logic                skip_event,
  input  logic                break_event,
  input  logic [31:0]         fire_latency,

  output logic                gain_host_req,
  output logic                gain_host_write,
  output logic [8:0]          gain_host_addr,
  output logic [31:0]         gain_host_wdata,
  input  logic                gain_host_done,
  input  logic [31:0]         gain_host_rdata,

  output logic                table_host_req,
  output logic                table_host_write,
  output logic [10:0]         table_host_addr,
  output logic [31:0]         table_host_wdata,
  input  logic                table_host_done,
  input  logic [31:0]         table_host_rdata,

  output logic                irq,
  input  logic                scan_en
);

  localparam int NCOEF = TAPS / 2 + TAPS % 2;

  // address decode
  logic       csr_hit;
  logic       coef_hit;
  logic       gain_hit;
  logic       table_hit;
  logic [5:0] csr_index;
  logic [3:0] coef_index;
  logic       stopped;
  logic       csr_known;

  assign csr_index = host_addr[7:2];
  assign coef_index = host_addr[5:2];
  assign csr_hit = host_addr[13:8] == 6'h00;
  assign coef_hit = (host_addr[13:6] == 8'h04) && (32'(coef_index) < NCOEF);
  assign gain_hit = host_addr[13:11] == 3'b001;
  assign table_hit = host_addr[13];
  assign stopped = ~acq_run & ~acq_active;

  always_comb begin
    case (csr_index)
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06, 6'h07,
      6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C,
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17, 6'h18,
      6'h19, 6'h1A, 6'h1B,
      6'h3F: csr_known = 1'b1;
      default: csr_known = 1'b0;
    endcase
  end

  logic csr_write;
  logic coef_write;

  assign csr_write = host_req & host_write & csr_hit;
  assign coef_write = host_req & host_write & coef_hit & stopped;

  // control and settings
  logic [15:8] irq_enable_q;
  logic [15:8] sticky_q;
  logic [15:8] sticky_events;
  logic        acq_start;
  logic        seq_start;

  assign acq_start = csr_write & (csr_index == 6'h00) & host_wdata[0] & ~acq_run;
  assign seq_start = csr_write & (csr_index == 6'h00) & host_wdata[1] & ~seq_run;

  // The settings change only on register writes, so they are clocked only then. The gates of the
  // settings and the coefficients also open in reset, so that the reset is seen at a clock edge
  // even where it is held from power-up without an edge of its own.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (csr_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_run <= 1'b0;
      seq_run <= 1'b0;
      seq_loop <= 1'b0;
      irq_enable_q <= '0;
      avg_count <= 8'd4;
      decimation <= 2'd2;
      ascan_shift <= '0;
      peak_start <= 7'd0;
      peak_end <= 7'd127;
      tof_start <= 7'd0;
      tof_end <= 7'd127;
      tof_threshold <= '0;
      start_slot <= '0;
      end_slot <= '0;
      rx_window <= '0;
      rep_holdoff <= '0;
      xt_holdoff <= '0;
      xt_distance <= '0;
    end else begin
      case (csr_index)
        6'h00: begin
          acq_run <= host_wdata[0];
          seq_run <= host_wdata[1];
          seq_loop <= host_wdata[2];
        end
        6'h02: irq_enable_q <= host_wdata[15:8];
        6'h03: begin
          avg_count <= host_wdata[7:0];
          decimation <= host_wdata[9:8];
        end
        6'h04: ascan_shift <= host_wdata[4:0];
        6'h05: begin
          peak_start <= host_wdata[6:0];
          peak_end <= host_wdata[22:16];
        end
        6'h06: begin
          tof_start <= host_wdata[6:0];
          tof_end <= host_wdata[22:16];
        end
        6'h07: tof_threshold <= host_wdata;
        6'h08: begin
          start_slot <= host_wdata[8:0];
          end_slot <= host_wdata[24:16];
        end
        6'h09: rx_window <= host_wdata[15:0];
        6'h0A: rep_holdoff <= host_wdata[15:0];
        6'h0B: xt_holdoff <= host_wdata[15:0];
        6'h0C: xt_distance <= host_wdata[3:0];
        default: ;
      endcase
    end
  end

  // coefficients
  // The filter lanes copy them one cycle later behind their own gates. coef_load_q opens those
  // gates in the cycle after each write, and from the core reset until one cycle after it.
  logic                   coef_clk;
  logic [NCOEF-1:0][15:0] coef_q;
  logic                   coef_load_q;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
    end else begin
      coef_q[coef_index] <= host_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_load_q <= 1'b1;
    end else begin
      coef_load_q <= coef_write;
    end
  end

  assign coef = coef_q;
  assign coef_load = coef_load_q;

  // sticky status, an event wins over a clear in the same cycle
  assign sticky_events = {skip_event | break_event, fire_event, missed_trigger_event, record_event, drop_event,
                          restart_event, marker_error_event, overflow_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else if (csr_write && csr_index == 6'h01) begin
      sticky_q <= (sticky_q & ~host_wdata[15:8]) | sticky_events;
    end else begin
      sticky_q <= sticky_q | sticky_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(sticky_q & irq_enable_q);
    end
  end

  // counters kept here
  logic [31:0] records_q;
  logic [31:0] firings_q;
  logic [15:0] missed_triggers_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_q <= '0;
    end else if (acq_start) begin
      records_q <= '0;
    end else if (record_event) begin
      records_q <= records_q + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firings_q <= '0;
      missed_triggers_q <= '0;
    end else if (seq_start) begin
      firings_q <= '0;
      missed_triggers_q <= '0;
    end else begin
      if (fire_event) begin
        firings_q <= firings_q + 32'd1;
      end
      if (missed_trigger_event && missed_triggers_q != 16'hFFFF) begin
        missed_triggers_q <= missed_triggers_q + 16'd1;
      end
    end
  end

  logic [15:0] skipped_frames_q;
  logic [15:0] broken_sets_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_frames_q <= '0;
      broken_sets_q <= '0;
    end else if (acq_start) begin
      skipped_frames_q <= '0;
      broken_sets_q <= '0;
    end else begin
      if (skip_event && skipped_frames_q != 16'hFFFF) begin
        skipped_frames_q <= skipped_frames_q + 16'd1;
      end
      if (break_event && broken_sets_q != 16'hFFFF) begin
        broken_sets_q <= broken_sets_q + 16'd1;
      end
    end
  end

  // register read
  logic [31:0] csr_rdata;

  always_comb begin
    csr_rdata = '0;
    case (csr_index)
      6'h00: csr_rdata[2:0] = {seq_loop, seq_run, acq_run};
      6'h01: csr_rdata[15:0] = {sticky_q, 6'd0, seq_active, acq_active};
      6'h02: csr_rdata[15:8] = irq_enable_q;
      6'h03: csr_rdata[9:0] = {decimation, avg_count};
      6'h04: csr_rdata[4:0] = ascan_shift;
      6'h05: csr_rdata[22:0] = {peak_end, 9'd0, peak_start};
      6'h06: csr_rdata[22:0] = {tof_end, 9'd0, tof_start};
      6'h07: csr_rdata = tof_threshold;
      6'h08: csr_rdata[24:0] = {end_slot, 7'd0, start_slot};
      6'h09: csr_rdata[15:0] = rx_window;
      6'h0A: csr_rdata[15:0] = rep_holdoff;
      6'h0B: csr_rdata[15:0] = xt_holdoff;
      6'h0C: csr_rdata[3:0] = xt_distance;
      6'h10: csr_rdata = set_number;
      6'h11: csr_rdata[15:0] = dropped_sets;
      6'h12: csr_rdata[15:0] = restarts;
      6'h13: csr_rdata[15:0] = overflows;
      6'h14: csr_rdata[15:0] = marker_errors;
      6'h15: csr_rdata[15:0] = missed_triggers_q;
      6'h16: csr_rdata = firings_q;
      6'h17: csr_rdata[8:0] = seq_slot;
      6'h18: csr_rdata = records_q;
      6'h19: csr_rdata[15:0] = skipped_frames_q;
      6'h1A: csr_rdata[15:0] = broken_sets_q;
      6'h1B: csr_rdata = fire_latency;
      6'h3F: csr_rdata = {16'hACA5, 8'(TAPS), 8'h03};
      default: ;
    endcase
  end

  // replies and forwarding to the memories
  logic gain_pending_q;
  logic table_pending_q;
  logic gain_access;
  logic table_access;

  assign gain_access = host_req & gain_hit & stopped;
  assign table_access = host_req & table_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_host_req <= 1'b0;
      table_host_req <= 1'b0;
      gain_pending_q <= 1'b0;
      table_pending_q <= 1'b0;
      host_done <= 1'b0;
    end else begin
      gain_host_req <= gain_access;
      table_host_req <= table_access;
      if (gain_access) begin
        gain_pending_q <= 1'b1;
      end else if (gain_host_done) begin
        gain_pending_q <= 1'b0;
      end
      if (table_access) begin
        table_pending_q <= 1'b1;
      end else if (table_host_done) begin
        table_pending_q <= 1'b0;
      end
      host_done <= (host_req & ~gain_access & ~table_access)
                 | (gain_pending_q & gain_host_done)
                 | (table_pending_q & table_host_done);
    end
  end

  // one request register set serves both memories
  logic        forward_write_q;
  logic [10:0] forward_addr_q;
  logic [31:0] forward_wdata_q;

  always_ff @(posedge clk) begin
    if (host_req) begin
      forward_write_q <= host_write;
      forward_addr_q <= host_addr[12:2];
      forward_wdata_q <= host_wdata;
    end
  end

  assign gain_host_write = forward_write_q;
  assign gain_host_addr = forward_addr_q[8:0];
  assign gain_host_wdata = forward_wdata_q;
  assign table_host_write = forward_write_q;
  assign table_host_addr = forward_addr_q;
  assign table_host_wdata = forward_wdata_q;

  always_ff @(posedge clk) begin
    if (host_req) begin
      host_rdata <= '0;
      host_error <= 1'b0;
      if (csr_hit && csr_known) begin
        host_rdata <= host_write ? 32'd0 : csr_rdata;
      end else if (coef_hit) begin
        host_rdata <= host_write ? 32'd0 : {16'd0, coef_q[coef_index]};
        host_error <= host_write & ~stopped;
      end else if (!gain_access && !table_access) begin
        host_error <= 1'b1;
      end
    end else if (gain_pending_q && gain_host_done) begin
      host_rdata <= forward_write_q ? 32'd0 : gain_host_rdata;
    end else if (table_pending_q && table_host_done) begin
      host_rdata <= forward_write_q ? 32'd0 : table_host_rdata;
    end
  end

endmodule
