`timescale 1ns/1ps

module apb_regfile_tb;

  localparam int TAPS = 24;
  localparam int NCOEF = TAPS / 2 + TAPS % 2;

  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [13:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #10 pclk = ~pclk;
  initial begin
    #3.3;
    forever #3.90625 clk = ~clk;
  end

  // core side wiring
  logic        host_req;
  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        irq_core;

  logic        acq_run;
  logic        seq_run;
  logic        seq_loop;
  logic [7:0]  avg_count;
  logic [1:0]  decimation;
  logic [4:0]  ascan_shift;
  logic [6:0]  peak_start;
  logic [6:0]  peak_end;
  logic [6:0]  tof_start;
  logic [6:0]  tof_end;
  logic [31:0] tof_threshold;
  logic [8:0]  start_slot;
  logic [8:0]  end_slot;
  logic [15:0] rx_window;
  logic [15:0] rep_holdoff;
  logic [15:0] xt_holdoff;
  logic [3:0]  xt_distance;
  logic [NCOEF*16-1:0] coef;

  logic        acq_active = 1'b0;
  logic        seq_active = 1'b0;
  logic [8:0]  seq_slot = 9'd0;
  logic [31:0] set_number = '0;
  logic [15:0] restarts = '0;
  logic [15:0] dropped_sets = '0;
  logic [15:0] overflows = '0;
  logic [15:0] marker_errors = '0;
  logic [6:0]  events = '0;

  logic        gain_host_req;
  logic        gain_host_write;
  logic [8:0]  gain_host_addr;
  logic [31:0] gain_host_wdata;
  logic        gain_host_done = 1'b0;
  logic [31:0] gain_host_rdata = '0;
  logic        table_host_req;
  logic        table_host_write;
  logic [10:0] table_host_addr;
  logic [31:0] table_host_wdata;
  logic        table_host_done = 1'b0;
  logic [31:0] table_host_rdata = '0;

  apb_bridge u_bridge (
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq_core   (irq_core),
    .irq        (irq),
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
    .coef_load            (),
    .acq_active           (acq_active),
    .seq_active           (seq_active),
    .seq_slot             (seq_slot),
    .set_number           (set_number),
    .restarts             (restarts),
    .dropped_sets         (dropped_sets),
    .overflows            (overflows),
    .marker_errors        (marker_errors),
    .overflow_event       (events[0]),
    .marker_error_event   (events[1]),
    .restart_event        (events[2]),
    .drop_event           (events[3]),
    .record_event         (events[4]),
    .missed_trigger_event (events[5]),
    .fire_event           (events[6]),
    .skip_event           (1'b0),
    .break_event          (1'b0),
    .fire_latency         (32'h0000_FFFF),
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
    .scan_en              (1'b0)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t: %s", $time, text);
  endtask

  // gain memory and firing table ports, answering after 1 to 6 cycles
  logic [31:0] gain_memory [512];
  logic [31:0] table_memory [2048];
  int gain_requests = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (gain_host_req) begin
        logic        write;
        logic [8:0]  addr;
        logic [31:0] data;
        write = gain_host_write;
        addr = gain_host_addr;
        data = gain_host_wdata;
        gain_requests++;
        repeat ($urandom_range(1, 6)) @(posedge clk);
        #0.5;
        if (write) gain_memory[addr] = data;
        gain_host_rdata = write ? 32'hDEAD_BEEF : gain_memory[addr];
        gain_host_done = 1'b1;
        @(posedge clk);
        #0.5;
        gain_host_done = 1'b0;
        gain_host_rdata = 'x;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (table_host_req) begin
        logic        write;
        logic [10:0] addr;
        logic [31:0] data;
        write = table_host_write;
        addr = table_host_addr;
        data = table_host_wdata;
        repeat ($urandom_range(1, 8)) @(posedge clk);
        #0.5;
        if (write) table_memory[addr] = data;
        table_host_rdata = write ? 32'hDEAD_BEEF : table_memory[addr];
        table_host_done = 1'b1;
        @(posedge clk);
        #0.5;
        table_host_done = 1'b0;
        table_host_rdata = 'x;
      end
    end
  end

  // APB master
  int hangs = 0;
  int reset_refusals = 0;
  int dropped_requests = 0;
  int ack_waits = 0;

  // the reset cases must really be reached
  always @(posedge u_bridge.dropped_q) dropped_requests++;
  always @(posedge pclk) if (u_bridge.state_q == u_bridge.IDLE && psel && !penable && u_bridge.ack_sync) ack_waits++;

  task automatic apb(input logic write, input logic [13:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int cycles;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (pready === 1'b1) break;
      if (cycles > 200) break;
    end
    rdata = prdata;
    error = pslverr;
    if (cycles > 200) begin
      fail($sformatf("APB access to %h hung", addr));
      hangs++;
    end else if (cycles < 2) begin
      fail("APB access completed earlier than two cycles after setup");
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    if (pready !== 1'b0) fail("pready longer than one cycle");
  endtask

  // back-to-back accesses, the next setup right after each completion
  task automatic apb_burst(input int count, input logic [13:0] addr, input logic [31:0] data [4]);
    int cycles;
    logic [31:0] value;
    @(posedge pclk);
    for (int i = 0; i < count; i++) begin
      #1;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = (i % 2) == 0;
      paddr = addr;
      pwdata = data[i / 2];
      @(posedge pclk);
      #1;
      penable = 1'b1;
      cycles = 0;
      do begin
        @(posedge pclk);
        cycles++;
      end while (pready !== 1'b1 && cycles < 200);
      if (cycles >= 200) fail("back-to-back access hung");
      if (pslverr !== 1'b0) fail("back-to-back access refused");
      if ((i % 2) == 1 && prdata !== data[i / 2]) fail($sformatf("back-to-back read gave %h, expected %h", prdata, data[i / 2]));
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [13:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, addr, data, rdata, error);
    if (error !== expect_error) fail($sformatf("write %h: pslverr %b, expected %b", addr, error, expect_error));
  endtask

  task automatic check_register(input logic [13:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    apb(1'b0, addr, 32'd0, rdata, error);
    if (error !== expect_error) fail($sformatf("read %h: pslverr %b, expected %b", addr, error, expect_error));
    else if (!expect_error && rdata !== expected) fail($sformatf("read %h gave %h, expected %h", addr, rdata, expected));
  endtask

  task automatic pulse_event(input int index);
    @(posedge clk);
    #0.5 events[index] = 1'b1;
    @(posedge clk);
    #0.5 events[index] = 1'b0;
  endtask

  task automatic core_reset(input real length);
    rst_n = 1'b0;
    #(length);
    @(posedge clk);
    #0.5 rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length);
    presetn = 1'b0;
    #(length);
    @(posedge pclk);
    #0.5 presetn = 1'b1;
  endtask

  // read-write registers: offset, writable mask, reset value
  typedef struct {
    logic [13:0] addr;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_t;

  register_t rw_registers [] = '{
    '{14'h000, 32'h0000_0007, 32'h0},
    '{14'h008, 32'h0000_FF00, 32'h0},
    '{14'h00C, 32'h0000_03FF, 32'h204},
    '{14'h010, 32'h0000_001F, 32'h0},
    '{14'h014, 32'h007F_007F, 32'h7F_0000},
    '{14'h018, 32'h007F_007F, 32'h7F_0000},
    '{14'h01C, 32'hFFFF_FFFF, 32'h0},
    '{14'h020, 32'h01FF_01FF, 32'h0},
    '{14'h024, 32'h0000_FFFF, 32'h0},
    '{14'h028, 32'h0000_FFFF, 32'h0},
    '{14'h02C, 32'h0000_FFFF, 32'h0},
    '{14'h030, 32'h0000_000F, 32'h0}
  };

  logic [31:0] register_model [int];

  task automatic check_settings_ports();
    if ({seq_loop, seq_run, acq_run} !== register_model[14'h000][2:0]) fail("CTRL outputs");
    if ({decimation, avg_count} !== register_model[14'h00C][9:0]) fail("AVG outputs");
    if (ascan_shift !== register_model[14'h010][4:0]) fail("ASCAN output");
    if ({peak_end, peak_start} !== {register_model[14'h014][22:16], register_model[14'h014][6:0]}) fail("PEAK_GATE outputs");
    if ({tof_end, tof_start} !== {register_model[14'h018][22:16], register_model[14'h018][6:0]}) fail("TOF_GATE outputs");
    if (tof_threshold !== register_model[14'h01C]) fail("TOF_THRESHOLD output");
    if ({end_slot, start_slot} !== {register_model[14'h020][24:16], register_model[14'h020][8:0]}) fail("SLOTS outputs");
    if (rx_window !== register_model[14'h024][15:0]) fail("RX_WINDOW output");
    if (rep_holdoff !== register_model[14'h028][15:0]) fail("REP_HOLDOFF output");
    if (xt_holdoff !== register_model[14'h02C][15:0]) fail("XT_HOLDOFF output");
    if (xt_distance !== register_model[14'h030][3:0]) fail("XT_DISTANCE output");
  endtask

  task automatic reset_model();
    foreach (rw_registers[i]) register_model[rw_registers[i].addr] = rw_registers[i].reset_value;
  endtask

  task automatic check_all_registers();
    foreach (rw_registers[i]) check_register(rw_registers[i].addr, register_model[rw_registers[i].addr], 1'b0);
  endtask

  // irq must follow within four pclk plus four core cycles
  task automatic check_irq(input logic expected);
    #(4 * 20 + 4 * 7.8125 + 1);
    if (irq !== expected) fail($sformatf("irq %b, expected %b", irq, expected));
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    logic [15:0] coef_model [NCOEF];
    int          gain_before;
    logic [13:0] refused_addresses [9] = '{14'h034, 14'h03C, 14'h070, 14'h0F8, 14'h140, 14'h200, 14'h7FC, 14'h1000, 14'h1FFC};

    #100;
    @(posedge pclk);
    #0.5 presetn = 1'b1;
    @(posedge clk);
    #0.5 rst_n = 1'b1;
    reset_model();
    repeat (4) @(posedge pclk);
    if ($isunknown({pready, pslverr, irq})) fail("an APB output is unknown after reset");

    // reset values, then every read-write register
    check_all_registers();
    check_settings_ports();
    check_register(14'h004, 32'h0, 1'b0);
    check_register(14'h0FC, {16'hACA5, 8'(TAPS), 8'h03}, 1'b0);
    for (int round = 0; round < 3; round++) begin
      foreach (rw_registers[i]) begin
        logic [31:0] value;
        value = $urandom;
        if (rw_registers[i].addr == 14'h000) value[0] = 1'b0;
        write_register(rw_registers[i].addr, value, 1'b0);
        register_model[rw_registers[i].addr] = value & rw_registers[i].mask;
      end
      check_all_registers();
      check_settings_ports();
    end

    // read-only registers ignore writes without an error
    set_number = 32'h1234_5678;
    dropped_sets = 16'h0102;
    restarts = 16'h0304;
    overflows = 16'h0506;
    marker_errors = 16'h0708;
    seq_slot = 9'h1A5;
    acq_active = 1'b1;
    seq_active = 1'b1;
    write_register(14'h040, 32'hFFFF_FFFF, 1'b0);
    write_register(14'h0FC, 32'hFFFF_FFFF, 1'b0);
    write_register(14'h05C, 32'hFFFF_FFFF, 1'b0);
    check_register(14'h040, 32'h1234_5678, 1'b0);
    check_register(14'h044, 32'h0102, 1'b0);
    check_register(14'h048, 32'h0304, 1'b0);
    check_register(14'h04C, 32'h0506, 1'b0);
    check_register(14'h050, 32'h0708, 1'b0);
    check_register(14'h05C, 32'h1A5, 1'b0);
    check_register(14'h0FC, {16'hACA5, 8'(TAPS), 8'h03}, 1'b0);
    check_register(14'h004, 32'h3, 1'b0);
    acq_active = 1'b0;
    seq_active = 1'b0;

    // refused addresses
    foreach (refused_addresses[i]) begin
      check_register(refused_addresses[i], 32'h0, 1'b1);
      write_register(refused_addresses[i], 32'h5555_AAAA, 1'b1);
    end
    check_all_registers();

    // coefficients, those beyond M - 1 refused
    for (int k = 0; k < 16; k++) begin
      logic [15:0] value;
      value = 16'($urandom);
      write_register(14'h100 + 14'(4 * k), {16'hFFFF, value}, k >= NCOEF);
      if (k < NCOEF) coef_model[k] = value;
    end
    for (int k = 0; k < 16; k++) check_register(14'h100 + 14'(4 * k), (k < NCOEF) ? {16'h0, coef_model[k]} : 32'h0, k >= NCOEF);
    for (int k = 0; k < NCOEF; k++) if (coef[16*k +: 16] !== coef_model[k]) fail($sformatf("coef port %0d", k));

    // coefficient writes refused while running or active, reads allowed
    acq_active = 1'b1;
    write_register(14'h104, 32'h1111, 1'b1);
    check_register(14'h104, {16'h0, coef_model[1]}, 1'b0);
    acq_active = 1'b0;
    write_register(14'h000, 32'h1, 1'b0);
    register_model[14'h000] = 32'h1;
    write_register(14'h104, 32'h2222, 1'b1);
    check_register(14'h104, {16'h0, coef_model[1]}, 1'b0);

    // gain memory refused while running or active
    gain_before = gain_requests;
    write_register(14'h800, 32'h7777, 1'b1);
    check_register(14'h800, 32'h0, 1'b1);
    write_register(14'h000, 32'h0, 1'b0);
    register_model[14'h000] = 32'h0;
    acq_active = 1'b1;
    write_register(14'h804, 32'h7777, 1'b1);
    check_register(14'h804, 32'h0, 1'b1);
    acq_active = 1'b0;
    if (gain_requests != gain_before) fail("a refused gain access reached the memory");

    // gain memory and firing table while stopped
    for (int i = 0; i < 24; i++) begin
      int word;
      logic [31:0] value;
      word = (i < 2) ? i * 511 : $urandom_range(0, 511);
      value = $urandom;
      write_register(14'h800 + 14'(4 * word), value, 1'b0);
      check_register(14'h800 + 14'(4 * word), value, 1'b0);
      word = (i < 2) ? i * 2047 : $urandom_range(0, 2047);
      value = $urandom;
      write_register(14'h2000 + 14'(4 * word), value, 1'b0);
      check_register(14'h2000 + 14'(4 * word), value, 1'b0);
    end
    if (gain_memory[0] === 'x || gain_memory[511] === 'x || table_memory[0] === 'x || table_memory[2047] === 'x)
      fail("ends of the gain memory or firing table not reached");
    write_register(14'h000, 32'h1, 1'b0);
    write_register(14'h2010, 32'h4242, 1'b0);
    check_register(14'h2010, 32'h4242, 1'b0);
    write_register(14'h000, 32'h0, 1'b0);

    // back-to-back accesses meet the acknowledge of the one before
    begin
      logic [31:0] burst_data [4] = '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888};
      apb_burst(8, 14'h01C, burst_data);
      register_model[14'h01C] = 32'h7777_8888;
      apb_burst(8, 14'h2040, burst_data);
    end

    // sticky status, write 1 to clear, irq
    write_register(14'h008, 32'h0, 1'b0);
    for (int b = 0; b < 7; b++) begin
      pulse_event(b);
      check_register(14'h004, 32'(1) << (8 + b), 1'b0);
      check_irq(1'b0);
      write_register(14'h008, 32'(1) << (8 + b), 1'b0);
      check_irq(1'b1);
      write_register(14'h004, 32'hFFFF_FFFF & ~(32'(1) << (8 + b)), 1'b0);
      check_register(14'h004, 32'(1) << (8 + b), 1'b0);
      write_register(14'h004, 32'(1) << (8 + b), 1'b0);
      check_register(14'h004, 32'h0, 1'b0);
      check_irq(1'b0);
      write_register(14'h008, 32'h0, 1'b0);
    end
    register_model[14'h008] = 32'h0;

    // counters kept in the register file, cleared by the run bits
    write_register(14'h000, 32'h3, 1'b0);
    write_register(14'h000, 32'h0, 1'b0);
    repeat (3) pulse_event(4);
    repeat (5) pulse_event(6);
    repeat (7) pulse_event(5);
    check_register(14'h060, 32'd3, 1'b0);
    check_register(14'h058, 32'd5, 1'b0);
    check_register(14'h054, 32'd7, 1'b0);
    write_register(14'h000, 32'h1, 1'b0);
    check_register(14'h060, 32'd0, 1'b0);
    check_register(14'h058, 32'd5, 1'b0);
    write_register(14'h000, 32'h3, 1'b0);
    check_register(14'h058, 32'd0, 1'b0);
    check_register(14'h054, 32'd0, 1'b0);
    write_register(14'h000, 32'h0, 1'b0);
    @(posedge clk);
    #0.5 events[5] = 1'b1;
    repeat (65540) @(posedge clk);
    #0.5 events[5] = 1'b0;
    check_register(14'h054, 32'd65535, 1'b0);
    write_register(14'h004, 32'hFFFF_FFFF, 1'b0);
    register_model[14'h000] = 32'h0;

    // core reset alone in each phase of an access: the access ends, with
    // pslverr if the core was in reset, and the next access is correct
    for (int offset = 0; offset < 24; offset++) begin
      fork
        apb(1'b1, 14'h01C, 32'hA5A5_0000 + 32'(offset), rdata, error);
        begin
          @(posedge pclk);
          #(offset * 3.1 + 0.7);
          core_reset(100);
        end
      join
      if (error) reset_refusals++;
      reset_model();
      wait (u_bridge.core_ready);
      @(posedge pclk);
      check_all_registers();
      write_register(14'h01C, 32'h0BAD_F00D, 1'b0);
      register_model[14'h01C] = 32'h0BAD_F00D;
      check_register(14'h01C, 32'h0BAD_F00D, 1'b0);
    end

    // any access while the core is in reset is refused, and the first
    // access once the release has passed the synchronizer completes
    rst_n = 1'b0;
    #200;
    check_register(14'h0FC, 32'h0, 1'b1);
    write_register(14'h01C, 32'h1, 1'b1);
    @(posedge clk);
    #0.5 rst_n = 1'b1;
    reset_model();
    wait (u_bridge.core_ready);
    check_register(14'h0FC, {16'hACA5, 8'(TAPS), 8'h03}, 1'b0);

    // APB reset alone in each phase of an access, with a slow table answer
    for (int offset = 0; offset < 24; offset++) begin
      logic [13:0] addr;
      addr = (offset % 2) ? 14'h2000 + 14'(4 * offset) : 14'h01C;
      fork
        begin
          fork
            apb(1'b1, addr, 32'hC0DE_0000 + 32'(offset), rdata, error);
          join_none
          @(posedge pclk);
          #(offset * 2.7 + 0.3);
          apb_reset(80);
          disable fork;
        end
      join
      psel = 1'b0;
      penable = 1'b0;
      wait (presetn);
      // first access after the release, then settle the interrupted write
      @(posedge pclk);
      write_register(addr, 32'h600D_0000 + 32'(offset), 1'b0);
      check_register(addr, 32'h600D_0000 + 32'(offset), 1'b0);
      if (addr == 14'h01C) register_model[14'h01C] = 32'h600D_0000 + 32'(offset);
      check_register(14'h0FC, {16'hACA5, 8'(TAPS), 8'h03}, 1'b0);
    end
    check_all_registers();

    // both resets together
    fork
      begin
        fork
          apb(1'b1, 14'h024, 32'h0000_1234, rdata, error);
        join_none
        @(posedge pclk);
        #25;
        fork
          core_reset(100);
          apb_reset(80);
        join
        disable fork;
      end
    join
    psel = 1'b0;
    penable = 1'b0;
    reset_model();
    wait (presetn && u_bridge.core_ready);
    check_all_registers();

    // irq is cleared by an APB reset and comes back from the core
    pulse_event(0);
    write_register(14'h008, 32'h100, 1'b0);
    register_model[14'h008] = 32'h100;
    check_irq(1'b1);
    apb_reset(80);
    if (irq !== 1'b0) fail("irq not cleared by the APB reset");
    check_irq(1'b1);

    $display("core reset refusals %0d of 24, requests dropped by APB reset %0d, waits for a stale acknowledge %0d",
             reset_refusals, dropped_requests, ack_waits);
    if (reset_refusals == 0 || reset_refusals == 24) fail("core reset loop did not reach both outcomes");
    if (dropped_requests == 0) fail("no request dropped by an APB reset");
    if (ack_waits == 0) fail("no access waited for the acknowledge of the one before");
    if (hangs == 0 && errors == 0) $display("apb_regfile_tb: 1 passed, 0 failed");
    else $error("apb_regfile_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("apb_regfile_tb: timeout");
    $finish;
  end

endmodule
