`timescale 1ns/1ps

module refused_irq_tb;

  localparam int TAPS = 24;
  localparam logic [31:0] ID_VALUE = {16'hACA5, 8'(TAPS), 8'h03};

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
  logic        overflow_event = 1'b0;

  always #10 pclk = ~pclk;
  initial begin
    #3.3;
    forever #3.90625 clk = ~clk;
  end

  logic        host_req;
  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;
  logic        irq_core;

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

  // only the register space is used, so the memory ports never answer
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
    .acq_run              (),
    .seq_run              (),
    .seq_loop             (),
    .avg_count            (),
    .decimation           (),
    .ascan_shift          (),
    .peak_start           (),
    .peak_end             (),
    .tof_start            (),
    .tof_end              (),
    .tof_threshold        (),
    .start_slot           (),
    .end_slot             (),
    .rx_window            (),
    .rep_holdoff          (),
    .xt_holdoff           (),
    .xt_distance          (),
    .coef                 (),
    .coef_load            (),
    .acq_active           (1'b0),
    .seq_active           (1'b0),
    .seq_slot             (9'd0),
    .set_number           (32'd0),
    .restarts             (16'd0),
    .dropped_sets         (16'd0),
    .overflows            (16'd0),
    .marker_errors        (16'd0),
    .overflow_event       (overflow_event),
    .marker_error_event   (1'b0),
    .restart_event        (1'b0),
    .drop_event           (1'b0),
    .record_event         (1'b0),
    .missed_trigger_event (1'b0),
    .fire_event           (1'b0),
    .skip_event           (1'b0),
    .break_event          (1'b0),
    .fire_latency         (32'd0),
    .gain_host_req        (),
    .gain_host_write      (),
    .gain_host_addr       (),
    .gain_host_wdata      (),
    .gain_host_done       (1'b0),
    .gain_host_rdata      (32'd0),
    .table_host_req       (),
    .table_host_write     (),
    .table_host_addr      (),
    .table_host_wdata     (),
    .table_host_done      (1'b0),
    .table_host_rdata     (32'd0),
    .irq                  (irq_core),
    .scan_en              (1'b0)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $error("refused_irq check failed: %s", text);
  endtask

  // irq as the bridge gave it before the change
  logic irq_stage;
  logic irq_synchronized;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_stage <= 1'b0;
      irq_synchronized <= 1'b0;
    end else begin
      irq_stage <= irq_core;
      irq_synchronized <= irq_stage;
    end
  end

  // irq_synchronized is the expected irq except from a refused access until
  // the fall after the next good access, where irq_held demands it high
  logic refused_pending = 1'b0;
  logic irq_held = 1'b0;
  logic mismatch_reported = 1'b0;

  always @(negedge pclk) begin
    if (!refused_pending && irq !== irq_synchronized) begin
      if (!mismatch_reported) fail($sformatf("irq %b differs from the synchronized core interrupt %b", irq, irq_synchronized));
      mismatch_reported = 1'b1;
    end else begin
      mismatch_reported = 1'b0;
    end
    if (irq_held && irq !== 1'b1) begin
      fail("irq fell after a refused access before an access completed without pslverr");
      irq_held = 1'b0;
    end
  end

  // APB master, returns just after the completion edge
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
    do begin
      @(negedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < 200);
    if (cycles >= 200) fail($sformatf("APB access to %h hung", addr));
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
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

  // irq level sampled after each of the next edges, the completion edge first
  task automatic expect_irq_within(input logic expected, input int edges, input string text);
    logic seen;
    seen = (irq === expected);
    for (int i = 0; i < edges && !seen; i++) begin
      @(posedge pclk);
      #1;
      seen = (irq === expected);
    end
    if (!seen) fail(text);
  endtask

  task automatic expect_irq_steady(input logic expected, input int cycles, input string text);
    for (int i = 0; i < cycles; i++) begin
      @(negedge pclk);
      if (irq !== expected) begin
        fail(text);
        break;
      end
    end
  endtask

  task automatic refused_access(input logic write, input logic [13:0] addr);
    logic [31:0] rdata;
    logic        error;
    refused_pending = 1'b1;
    apb(write, addr, 32'h5A5A_0000 | 32'(addr), rdata, error);
    if (error !== 1'b1) fail($sformatf("access to %h while the core is in reset ended with pslverr %b", addr, error));
  endtask

  task automatic good_access(input string text);
    logic [31:0] rdata;
    logic        error;
    apb(1'b0, 14'h0FC, 32'd0, rdata, error);
    irq_held = 1'b0;
    if (error !== 1'b0) fail($sformatf("read of ID %s ended with pslverr", text));
    if (rdata !== ID_VALUE) fail($sformatf("read of ID %s gave %h, expected %h", text, rdata, ID_VALUE));
  endtask

  task automatic pulse_overflow();
    @(posedge clk);
    #0.5 overflow_event = 1'b1;
    @(posedge clk);
    #0.5 overflow_event = 1'b0;
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    #200;
  endtask

  // the first access must find the release through the synchronizers
  task automatic core_reset_release();
    @(posedge clk);
    #0.5 rst_n = 1'b1;
    repeat ($urandom_range(6, 12)) @(posedge pclk);
  endtask

  task automatic apb_reset();
    presetn = 1'b0;
    refused_pending = 1'b0;
    irq_held = 1'b0;
    #1;
    if (irq !== 1'b0) fail("irq not cleared by presetn");
    #100;
    @(posedge pclk);
    #0.5 presetn = 1'b1;
  endtask

  // a change of the core interrupt shows within four pclk plus four core cycles
  localparam real IRQ_DELAY = 4 * 20 + 4 * 7.8125 + 1;

  initial begin
    logic [31:0] rdata;
    logic        error;

    // APB out of reset, core held in reset
    #100;
    @(posedge pclk);
    #0.5 presetn = 1'b1;
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high before any refused access");

    // first refused access raises irq
    refused_access(1'b0, 14'h0FC);
    expect_irq_within(1'b1, 2, "irq did not rise within two pclk cycles after a refused access");
    irq_held = (irq === 1'b1);

    // second refused access, irq stays up
    repeat ($urandom_range(1, 5)) @(posedge pclk);
    refused_access(1'b1, 14'h01C);
    repeat (2) @(posedge pclk);
    #1;
    if (irq !== 1'b1) fail("irq not high after a second refused access");

    // core released, irq holds without an access
    core_reset_release();
    if (irq !== 1'b1) fail("irq not held high after the core reset ended");

    // an access that ends with pslverr from the register file keeps irq up
    write_register(14'h034, 32'hFFFF_FFFF, 1'b1);
    repeat (2) @(posedge pclk);
    #1;
    if (irq !== 1'b1) fail("irq not held high after an access refused by the register file");

    // good access, irq falls within two pclk cycles and stays low
    good_access("after the core reset");
    expect_irq_within(1'b0, 2, "irq still high two pclk cycles after an access completed without pslverr");
    refused_pending = 1'b0;
    expect_irq_steady(1'b0, 32, "irq rose again after an access completed without pslverr");

    // core interrupt through IRQ_EN and the overflow bit of STATUS
    write_register(14'h008, 32'h0000_0100, 1'b0);
    pulse_overflow();
    #(IRQ_DELAY);
    if (irq !== 1'b1) fail("irq did not follow the core interrupt up");

    // a register file error leaves the core interrupt alone
    write_register(14'h034, 32'hFFFF_FFFF, 1'b1);
    #(IRQ_DELAY);
    if (irq !== 1'b1) fail("irq did not stay with the core interrupt after a register file error");

    write_register(14'h004, 32'h0000_0100, 1'b0);
    #(IRQ_DELAY);
    if (irq !== 1'b0) fail("irq did not follow the core interrupt down");
    write_register(14'h034, 32'hFFFF_FFFF, 1'b1);
    #(IRQ_DELAY);
    if (irq !== 1'b0) fail("irq rose after a register file error with the core running");

    // presetn clears the core interrupt on irq, which comes back after it
    pulse_overflow();
    #(IRQ_DELAY);
    if (irq !== 1'b1) fail("irq did not follow the core interrupt up before presetn");
    apb_reset();
    #(IRQ_DELAY);
    if (irq !== 1'b1) fail("irq did not show the core interrupt again after presetn");
    write_register(14'h004, 32'h0000_0100, 1'b0);
    write_register(14'h008, 32'h0000_0000, 1'b0);
    #(IRQ_DELAY);
    if (irq !== 1'b0) fail("irq did not fall after the core interrupt was cleared");

    // presetn clears an irq raised by a refused access
    core_reset_assert();
    refused_access(1'b1, 14'h024);
    expect_irq_within(1'b1, 2, "irq did not rise after the refused access before presetn");
    irq_held = (irq === 1'b1);
    core_reset_release();
    apb_reset();
    expect_irq_steady(1'b0, 32, "irq high after presetn without a new refused access");
    good_access("after presetn");
    expect_irq_steady(1'b0, 16, "irq high after the first access following presetn");

    if (failures == 0) $display("refused_irq PASS");
    else $fatal(1, "refused_irq FAIL (%0d checks failed)", failures);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "refused_irq: timeout");
  end

endmodule
