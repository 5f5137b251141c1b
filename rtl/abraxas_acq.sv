module abraxas_acq #(
  parameter int TAPS = 13
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [24:0] lane_data0,
  input  logic [24:0] lane_data1,
  input  logic [24:0] lane_data2,
  input  logic [24:0] lane_data3,

  input  logic        tx_trigger,
  output logic [15:0] tx_fire,
  output logic [95:0] tx_delay,
  output logic [47:0] tx_mux_sel,
  output logic [15:0] tx_mux_en,
  output logic        tx_armed,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int NCOEF = TAPS / 2 + TAPS % 2;

  // clock roots
  logic       clk;
  logic [3:0] lane_clk_raw;
  logic [3:0] lane_clk;
  logic       apb_clk;

  assign clk = core_clk;
  assign lane_clk_raw = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    clock_mux u_lane_clock_mux (
      .clk_func (lane_clk_raw[lane]),
      .clk_test (core_clk),
      .select   (test_mode),
      .clk_out  (lane_clk[lane])
    );
  end

  clock_mux u_apb_clock_mux (
    .clk_func (pclk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (apb_clk)
  );

  // resets
  logic       rst_n;
  logic [3:0] lane_rst_raw_n;
  logic [3:0] lane_rst_n;
  logic       apb_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .arst_n     (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n),
    .rst_n      (rst_n)
  );

  assign lane_rst_raw_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0} & {4{core_rst_n}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_sync u_lane_reset_sync (
      .clk        (lane_clk[lane]),
      .arst_n     (lane_rst_raw_n[lane]),
      .test_mode  (test_mode),
      .test_rst_n (core_rst_n),
      .rst_n      (lane_rst_n[lane])
    );
  end

  reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .arst_n     (presetn),
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n),
    .rst_n      (apb_rst_n)
  );

  // settings from the register file
  logic                  acq_run;
  logic                  seq_run;
  logic                  seq_loop;
  logic [7:0]            avg_count;
  logic [1:0]            decimation;
  logic [4:0]            ascan_shift;
  logic [6:0]            peak_start;
  logic [6:0]            peak_end;
  logic [6:0]            tof_start;
  logic [6:0]            tof_end;
  logic [31:0]           tof_threshold;
  logic [8:0]            start_slot;
  logic [8:0]            end_slot;
  logic [15:0]           rx_window;
  logic [15:0]           rep_holdoff;
  logic [15:0]           xt_holdoff;
  logic [3:0]            xt_distance;
  logic [NCOEF*16-1:0]   coef;
  logic                  coef_load;

  // lane buffers
  logic [3:0]        head_valid;
  logic [3:0][24:0]  head_data;
  logic [3:0]        head_pop;
  logic [3:0]        overflow_event;
  logic [3:0]        rebase_event;
  logic [3:0][24:0]  lane_data;

  assign lane_data = {lane_data3, lane_data2, lane_data1, lane_data0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_buffer
    lane_buffer u_lane_buffer (
      .lane_clk       (lane_clk[lane]),
      .lane_rst_n     (lane_rst_n[lane]),
      .lane_data      (lane_data[lane]),
      .clk            (clk),
      .rst_n          (rst_n),
      .head_valid     (head_valid[lane]),
      .head_data      (head_data[lane]),
      .pop            (head_pop[lane]),
      .overflow_event (overflow_event[lane]),
      .rebase_event   (rebase_event[lane]),
      .scan_en        (scan_en)
    );
  end

  // deskew and averaging control
  logic             step_valid;
  logic [1:0]       step_channel;
  logic [6:0]       step_index;
  logic             step_frame_first;
  logic             step_set_first;
  logic             step_set_last;
  logic             step_buffer;
  logic [3:0][11:0] step_sample;
  logic             gain_ready;
  logic             claim;
  logic             claim_buffer;
  logic             compress_busy;
  logic [31:0]      set_number;
  logic [15:0]      restarts;
  logic [15:0]      dropped_sets;
  logic [15:0]      overflows;
  logic [15:0]      marker_errors;
  logic [15:0]      not_ready_max;
  logic             acq_active;
  logic             restart_event;
  logic             drop_event;
  logic             marker_error_event;
  logic             overflow_any_event;
  logic [8:0]       claim_slot;
  logic             claim_fired;
  logic [31:0]      fire_latency;
  logic             skip_event;
  logic             break_event;
  logic             fire_event;
  logic             fire_first;
  logic             window_running;
  logic             start_pending;
  logic [8:0]       seq_slot;

  deskew u_deskew (
    .clk                (clk),
    .rst_n              (rst_n),
    .acq_run            (acq_run),
    .avg_count          (avg_count),
    .fire_event         (fire_event),
    .fire_first         (fire_first),
    .fire_slot          (seq_slot),
    .window_running     (window_running),
    .start_pending      (start_pending),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .pop                (head_pop),
    .overflow_event     (overflow_event),
    .rebase_event       (rebase_event),
    .gain_ready         (gain_ready),
    .step_valid         (step_valid),
    .step_channel       (step_channel),
    .step_index         (step_index),
    .step_frame_first   (step_frame_first),
    .step_set_first     (step_set_first),
    .step_set_last      (step_set_last),
    .step_buffer        (step_buffer),
    .step_sample        (step_sample),
    .compress_busy      (compress_busy),
    .claim              (claim),
    .claim_buffer       (claim_buffer),
    .claim_slot         (claim_slot),
    .claim_fired        (claim_fired),
    .set_number         (set_number),
    .restarts           (restarts),
    .dropped_sets       (dropped_sets),
    .overflows          (overflows),
    .marker_errors      (marker_errors),
    .not_ready_max      (not_ready_max),
    .fire_latency       (fire_latency),
    .acq_active         (acq_active),
    .restart_event      (restart_event),
    .drop_event         (drop_event),
    .marker_error_event (marker_error_event),
    .overflow_any_event (overflow_any_event),
    .skip_event         (skip_event),
    .break_event        (break_event)
  );

  // gain fetch
  logic [3:0][15:0] lane_gain;
  logic             gain_host_req;
  logic             gain_host_write;
  logic [8:0]       gain_host_addr;
  logic [31:0]      gain_host_wdata;
  logic             gain_host_done;
  logic [31:0]      gain_host_rdata;

  gain_fetch u_gain_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .acq_run         (acq_run),
    .restart_event   (restart_event),
    .step_valid      (step_valid),
    .step_channel    (step_channel),
    .step_index      (step_index),
    .gain_ready      (gain_ready),
    .lane_gain       (lane_gain),
    .host_req        (gain_host_req),
    .host_write      (gain_host_write),
    .host_addr       (gain_host_addr),
    .host_wdata      (gain_host_wdata),
    .host_done       (gain_host_done),
    .host_rdata      (gain_host_rdata),
    .scan_en         (scan_en)
  );

  // filter lanes with their averaging buffers
  logic [3:0]        set_done;
  logic              read_en;
  logic              read_buffer;
  logic [8:0]        read_addr;
  logic [3:0][31:0]  read_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_filter_lane
    filter_lane #(
      .TAPS (TAPS)
    ) u_filter_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .coef             (coef),
      .coef_load        (coef_load),
      .step_valid       (step_valid),
      .step_channel     (step_channel),
      .step_index       (step_index),
      .step_frame_first (step_frame_first),
      .step_set_first   (step_set_first),
      .step_set_last    (step_set_last),
      .step_buffer      (step_buffer),
      .step_sample      (step_sample[lane]),
      .gain             (lane_gain[lane]),
      .set_done         (set_done[lane]),
      .read_en          (read_en),
      .read_buffer      (read_buffer),
      .read_addr        (read_addr),
      .read_data        (read_data[lane]),
      .scan_en          (scan_en)
    );
  end

  // compression slices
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
  logic [3:0]           ascan_valid;
  logic [3:0][63:0]     ascan_value;
  logic [3:0][127:0]    peak_magnitude;
  logic [3:0][27:0]     peak_index;
  logic [3:0][27:0]     tof_index;
  logic [3:0][3:0]      tof_found;

  for (genvar lane = 0; lane < 4; lane++) begin : g_compress_slice
    compress_slice u_compress_slice (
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
      .scan_en        (scan_en)
    );
  end

  // record assembly and result memory
  logic        res_valid_q;
  logic        record_event;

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
    .claim_slot          (claim_slot),
    .claim_fired         (claim_fired),
    .set_number          (set_number),
    .restarts            (restarts),
    .dropped_sets        (dropped_sets),
    .overflows           (overflows),
    .marker_errors       (marker_errors),
    .not_ready_max       (not_ready_max),
    .set_done            (set_done[0]),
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
    .res_valid           (res_valid_q),
    .res_last            (res_last),
    .res_ready           (res_ready & ~test_mode),
    .scan_en             (scan_en)
  );

  // firing sequencer
  logic [15:0] tx_fire_q;
  logic [15:0] tx_mux_en_q;
  logic        seq_active;
  logic        missed_trigger_event;
  logic        table_host_req;
  logic        table_host_write;
  logic [10:0] table_host_addr;
  logic [31:0] table_host_wdata;
  logic        table_host_done;
  logic [31:0] table_host_rdata;

  sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .seq_run              (seq_run),
    .seq_loop             (seq_loop),
    .start_slot           (start_slot),
    .end_slot             (end_slot),
    .rx_window            (rx_window),
    .rep_holdoff          (rep_holdoff),
    .xt_holdoff           (xt_holdoff),
    .xt_distance          (xt_distance),
    .tx_trigger           (tx_trigger),
    .tx_fire              (tx_fire_q),
    .tx_delay             (tx_delay),
    .tx_mux_sel           (tx_mux_sel),
    .tx_mux_en            (tx_mux_en_q),
    .tx_armed             (tx_armed),
    .seq_active           (seq_active),
    .seq_slot             (seq_slot),
    .fire_event           (fire_event),
    .fire_first           (fire_first),
    .window_running       (window_running),
    .start_pending        (start_pending),
    .missed_trigger_event (missed_trigger_event),
    .host_req             (table_host_req),
    .host_write           (table_host_write),
    .host_addr            (table_host_addr),
    .host_wdata           (table_host_wdata),
    .host_done            (table_host_done),
    .host_rdata           (table_host_rdata),
    .scan_en              (scan_en)
  );

  // outputs held quiet in test mode
  assign tx_fire   = tx_fire_q & {16{~test_mode}};
  assign tx_mux_en = tx_mux_en_q & {16{~test_mode}};
  assign res_valid = res_valid_q & ~test_mode;

  // register file and APB bridge
  logic        host_req;
  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        irq_core;
  logic        irq_q;

  regfile #(
    .TAPS (TAPS)
  ) u_regfile (
    .clk                  (clk),
    .rst_n                (rst_n),
    .host_req             (host_req),
    .host_write           (host_write),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_done            (host_done),
    .host_rdata           (host_rdata),
    .host_error           (host_error),
    .acq_run              (acq_run),
    .seq_run              (seq_run),
    .seq_loop             (seq_loop),
    .avg_count            (avg_count),
    .decimation           (decimation),
    .ascan_shift          (ascan_shift),
    .peak_start           (peak_start),
    .peak_end             (peak_end),
    .tof_start            (tof_start),
    .tof_end              (tof_end),
    .tof_threshold        (tof_threshold),
    .start_slot           (start_slot),
    .end_slot             (end_slot),
    .rx_window            (rx_window),
    .rep_holdoff          (rep_holdoff),
    .xt_holdoff           (xt_holdoff),
    .xt_distance          (xt_distance),
    .coef                 (coef),
    .coef_load            (coef_load),
    .acq_active           (acq_active),
    .seq_active           (seq_active),
    .seq_slot             (seq_slot),
    .set_number           (set_number),
    .restarts             (restarts),
    .dropped_sets         (dropped_sets),
    .overflows            (overflows),
    .marker_errors        (marker_errors),
    .overflow_event       (overflow_any_event),
    .marker_error_event   (marker_error_event),
    .restart_event        (restart_event),
    .drop_event           (drop_event),
    .record_event         (record_event),
    .missed_trigger_event (missed_trigger_event),
    .fire_event           (fire_event),
    .skip_event           (skip_event),
    .break_event          (break_event),
    .fire_latency         (fire_latency),
    .gain_host_req        (gain_host_req),
    .gain_host_write      (gain_host_write),
    .gain_host_addr       (gain_host_addr),
    .gain_host_wdata      (gain_host_wdata),
    .gain_host_done       (gain_host_done),
    .gain_host_rdata      (gain_host_rdata),
    .table_host_req       (table_host_req),
    .table_host_write     (table_host_write),
    .table_host_addr      (table_host_addr),
    .table_host_wdata     (table_host_wdata),
    .table_host_done      (table_host_done),
    .table_host_rdata     (table_host_rdata),
    .irq                  (irq_core),
    .scan_en              (scan_en)
  );

  apb_bridge u_apb_bridge (
    .pclk       (apb_clk),
    .presetn    (apb_rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq_core   (irq_core),
    .irq        (irq_q),
    .clk        (clk),
    .rst_n      (rst_n),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_rdata (host_rdata),
    .host_error (host_error)
  );

  assign irq = irq_q & ~test_mode;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
