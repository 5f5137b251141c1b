`timescale 1ns/1fs

module marker_overflow_tb;

  localparam realtime CoreHalf = 3.90625ns;
  localparam realtime LaneHalf = 12.5ns;
  localparam realtime ApbHalf = 10ns;
  localparam realtime ResetLength = 200ns;
  localparam realtime LaneResetLength = 100ns;
  localparam int FrameWords = 256;
  localparam int Frames = 5;
  localparam int ErrorFrame = 2;
  localparam int StrayWord = 100;
  localparam int LeadIn = 100;
  localparam int SettleCycles = 400;

  localparam logic [13:0] CTRL = 14'h000;
  localparam logic [13:0] STATUS = 14'h004;
  localparam logic [13:0] AVG = 14'h00C;
  localparam logic [13:0] SET_COUNT = 14'h040;
  localparam logic [13:0] RESTARTS = 14'h048;
  localparam logic [13:0] OVERFLOWS = 14'h04C;
  localparam logic [13:0] MARKER_ERRORS = 14'h050;

  // clocks
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic       pclk = 1'b0;

  always #CoreHalf core_clk = ~core_clk;

  initial begin
    #3.3ns;
    forever #ApbHalf pclk = ~pclk;
  end

  // the four lane clocks run in phase
  initial begin
    #1ns;
    forever #LaneHalf lane_clk = ~lane_clk;
  end

  // inputs
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'b0000;
  logic        presetn = 1'b0;
  logic [24:0] lane_data [4];
  logic        tx_trigger = 1'b0;
  logic        res_ready = 1'b1;
  logic [13:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  // outputs
  logic [15:0] tx_fire;
  logic [95:0] tx_delay;
  logic [47:0] tx_mux_sel;
  logic [15:0] tx_mux_en;
  logic        tx_armed;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [19:0] scan_out;

  abraxas_acq dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .tx_trigger  (tx_trigger),
    .tx_fire     (tx_fire),
    .tx_delay    (tx_delay),
    .tx_mux_sel  (tx_mux_sel),
    .tx_mux_en   (tx_mux_en),
    .tx_armed    (tx_armed),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // lane streams
  int lane_cycle = 0;
  int origin = -1;
  int lead = 0;
  int period = 300;
  int frames = Frames;
  int stray_lane = -1;
  int stray_frame = -1;
  int lost_lane = -1;
  int lost_frame = -1;

  // Lane 1 sends each word lead cycles before the other three lanes, so origin is the
  // cycle of word 0 on the lagging lanes.
  function automatic logic [24:0] lane_word(input int lane, input int cycle);
    int position;
    int frame;
    int word;
    logic marker;
    position = cycle - origin + (lane == 1 ? lead : 0);
    frame = position / period;
    word = position % period;
    marker = 1'b0;
    if (origin >= 0 && position >= 0 && frame < frames && word < FrameWords) begin
      marker = (word == 0 && !(frame == lost_frame && lane == lost_lane))
            || (word == StrayWord && frame == stray_frame && lane == stray_lane);
    end
    return {marker, 24'($urandom)};
  endfunction

  // words change on the falling edge, in the middle of the lane cycle
  always @(negedge lane_clk[0]) begin
    lane_cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = lane_word(lane, lane_cycle);
    end
  end

  task automatic start_stream(input int stream_lead, input int stream_period, input int stream_frames);
    lead = stream_lead;
    period = stream_period;
    frames = stream_frames;
    origin = lane_cycle + LeadIn + lead;
  endtask

  function automatic int stream_end();
    return origin + frames * period;
  endfunction

  task automatic wait_word(input int frame, input int word);
    wait (lane_cycle >= origin + frame * period + word);
  endtask

  task automatic wait_stream_end();
    wait (lane_cycle >= stream_end() + 100);
    repeat (SettleCycles) @(posedge core_clk);
  endtask

  // APB master, driven and sampled on the falling edge of pclk
  int errors = 0;
  int checks = 0;

  task automatic apb(input logic write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] rdata);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    while (pready !== 1'b1 && cycles < 200) begin
      @(negedge pclk);
      cycles++;
    end
    rdata = prdata;
    if (cycles >= 200) begin
      $error("access to %h hung", address);
      errors++;
    end else if (pslverr !== 1'b0) begin
      $error("access to %h refused", address);
      errors++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    apb(1'b1, address, data, rdata);
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    apb(1'b0, address, '0, data);
  endtask

  task automatic check_range(input string label, input string name, input logic [31:0] value,
                             input int low, input int high);
    checks++;
    if ($isunknown(value) || value < low || value > high) begin
      errors++;
      if (low == high) $error("%s: %s is %0d, expected %0d", label, name, value, low);
      else $error("%s: %s is %0d, expected %0d to %0d", label, name, value, low, high);
    end
  endtask

  // counters of one case
  typedef struct {
    logic [31:0] restarts;
    logic [31:0] overflows;
    logic [31:0] marker_errors;
    logic [31:0] set_count;
  } counters_t;

  task automatic read_counters(input string label, output counters_t counters);
    read_register(RESTARTS, counters.restarts);
    read_register(OVERFLOWS, counters.overflows);
    read_register(MARKER_ERRORS, counters.marker_errors);
    read_register(SET_COUNT, counters.set_count);
    $display("marker_overflow_tb: %s: overflows %0d restarts %0d marker_errors %0d sets %0d", label,
             counters.overflows, counters.restarts, counters.marker_errors, counters.set_count);
  endtask

  task automatic check_counters(input string label, input int overflows, input int restarts_low,
                                input int restarts_high, input int marker_errors);
    counters_t counters;
    read_counters(label, counters);
    check_range(label, "OVERFLOWS", counters.overflows, overflows, overflows);
    check_range(label, "RESTARTS", counters.restarts, restarts_low, restarts_high);
    check_range(label, "MARKER_ERRORS", counters.marker_errors, marker_errors, marker_errors);

    // every frame but the one lost makes a set of one frame
    check_range(label, "SET_COUNT", counters.set_count, Frames - 1, Frames - 1);
  endtask

  // fresh start
  task automatic reset_all();
    origin = -1;
    stray_lane = -1;
    stray_frame = -1;
    lost_lane = -1;
    lost_frame = -1;
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    presetn = 1'b0;
    #ResetLength;
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    presetn = 1'b1;
    repeat (40) @(posedge core_clk);
    write_register(AVG, 32'h0000_0301);
  endtask

  task automatic stray_case(input string label, input int stream_lead, input int lane,
                            input int overflows, input int restarts_low, input int restarts_high);
    reset_all();
    write_register(CTRL, 32'h1);
    stray_lane = lane;
    stray_frame = ErrorFrame;
    start_stream(stream_lead, 300, Frames);
    wait_stream_end();
    check_counters(label, overflows, restarts_low, restarts_high, 1);
  endtask

  // a lost marker times out once, and an overflow adds a restart of its own
  task automatic lost_case(input string label, input int stream_lead, input int stream_period,
                           input int overflows);
    reset_all();
    write_register(CTRL, 32'h1);
    lost_lane = 2;
    lost_frame = ErrorFrame;
    start_stream(stream_lead, stream_period, Frames);
    wait_stream_end();
    check_counters(label, overflows, 1 + overflows, 1 + overflows, 0);
  endtask

  // lane errors and a lane reset with acq_run at 0
  task automatic pulse_lane_reset();
    @(negedge lane_clk[2]);
    lane_rst_n[2] = 1'b0;
    #LaneResetLength;
    lane_rst_n[2] = 1'b1;
  endtask

  task automatic idle_events(input int first_frame);
    stray_lane = 1;
    stray_frame = first_frame;
    lost_lane = 2;
    lost_frame = first_frame + 1;
    wait_word(first_frame + 2, 128);
    pulse_lane_reset();
    wait_stream_end();
  endtask

  task automatic check_idle(input string label, input counters_t saved);
    logic [31:0] status;
    counters_t after;
    read_register(STATUS, status);
    $display("marker_overflow_tb: %s: STATUS %h", label, status);
    check_range(label, "STATUS[10:8]", 32'(status[10:8]), 0, 0);
    read_counters(label, after);
    check_range(label, "RESTARTS", after.restarts, saved.restarts, saved.restarts);
    check_range(label, "OVERFLOWS", after.overflows, saved.overflows, saved.overflows);
    check_range(label, "MARKER_ERRORS", after.marker_errors, saved.marker_errors, saved.marker_errors);
  endtask

  task automatic idle_never_run();
    counters_t saved;
    reset_all();
    read_counters("6a before", saved);
    start_stream(8, 300, Frames);
    idle_events(1);
    check_idle("6a acq_run never set", saved);
  endtask

  // A run with a stray marker leaves the counters and STATUS bits set, so the case also
  // shows that they hold while acq_run is 0.
  task automatic idle_after_run();
    logic [31:0] status;
    counters_t saved;
    int polls;
    reset_all();
    write_register(CTRL, 32'h1);
    stray_lane = 1;
    stray_frame = 1;
    start_stream(8, 300, Frames + 2);
    wait_word(2, 128);
    write_register(CTRL, 32'h0);

    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 500);
    check_range("6b after the run", "STATUS[0]", 32'(status[0]), 0, 0);
    check_range("6b after the run", "STATUS[10:8]", 32'(status[10:8]), 6, 6);

    write_register(STATUS, 32'h0000_0700);
    read_register(STATUS, status);
    check_range("6b cleared", "STATUS[10:8]", 32'(status[10:8]), 0, 0);
    read_counters("6b before", saved);
    check_range("6b before", "RESTARTS", saved.restarts, 2, 2);
    check_range("6b before", "MARKER_ERRORS", saved.marker_errors, 1, 1);
    idle_events(3);
    check_idle("6b acq_run cleared", saved);
  endtask

  initial begin
    stray_case("1 stray marker on lane 1, lead 8", 8, 1, 0, 2, 2);
    stray_case("2 stray marker on lane 1, lead 10", 10, 1, 1, 2, 3);

    // lane 3 is one of the latest lanes and still holds its kept marker for the timeout
    stray_case("3 stray marker on lane 3, lane 1 leads by 12", 12, 3, 0, 2, 2);

    // at a lead of 10 the overflow depends on the phase of the lane clocks to the core clock
    lost_case("4 lost marker, period 257, lead 9", 9, 257, 0);
    lost_case("4 lost marker, period 257, lead 11", 11, 257, 1);
    lost_case("5 lost marker, period 265, lead 15", 15, 265, 0);
    lost_case("5 lost marker, period 265, lead 16", 16, 265, 1);
    idle_never_run();
    idle_after_run();

    if (errors == 0) begin
      $display("marker_overflow_tb: PASS, %0d checks", checks);
    end else begin
      $error("marker_overflow_tb: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("marker_overflow_tb: timeout");
    $finish;
  end

endmodule
