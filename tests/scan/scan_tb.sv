`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 20;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 20.0;

  logic        core_clk = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  wire [15:0] tx_fire;
  wire [95:0] tx_delay;
  wire [47:0] tx_mux_sel;
  wire [15:0] tx_mux_en;
  wire        tx_armed;
  wire [31:0] res_data;
  wire        res_valid;
  wire        res_last;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;

  // shift mode: the muxes put every domain on core_clk, and resets come from core_rst_n alone
  abraxas_acq dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .lane_clk0   (1'b0),
    .lane_clk1   (1'b0),
    .lane_clk2   (1'b0),
    .lane_clk3   (1'b0),
    .lane_rst_n0 (1'b0),
    .lane_rst_n1 (1'b0),
    .lane_rst_n2 (1'b0),
    .lane_rst_n3 (1'b0),
    .lane_data0  ('0),
    .lane_data1  ('0),
    .lane_data2  ('0),
    .lane_data3  ('0),
    .tx_trigger  (1'b0),
    .tx_fire     (tx_fire),
    .tx_delay    (tx_delay),
    .tx_mux_sel  (tx_mux_sel),
    .tx_mux_en   (tx_mux_en),
    .tx_armed    (tx_armed),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (1'b0),
    .pclk        (1'b0),
    .presetn     (1'b0),
    .paddr       ('0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      ('0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int unsigned state;

  function automatic bit random_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  int length [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH];
  int compared [CHAINS];
  int mismatched [CHAINS];

  initial begin
    string chain_file;
    int file;
    int chain;
    int chain_length;
    int listed;
    int flops;
    int total;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan shift: no +flops=N given");
    end
    if (!$value$plusargs("seed=%d", state) || state == 0) begin
      state = 1;
    end

    // chain lengths from the stitching report
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", chain_file);
    end
    listed = 0;
    while ($fscanf(file, "%d %d\n", chain, chain_length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length[chain] != 0 || chain_length < 1
          || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan shift: bad entry %0d %0d in %s", chain, chain_length, chain_file);
      end
      length[chain] = chain_length;
      listed++;
    end
    $fclose(file);
    total = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      total += length[c];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    if (listed != CHAINS || total != flops) begin
      $fatal(1, "scan shift: %0d chains of %0d flops listed, the netlist has %0d chains and %0d scan flops",
             listed, total, CHAINS, flops);
    end

    // shift a random stream through all chains at once; each chain is compared for as many cycles
    // as it is long, once the first bit has reached its end
    cycles = 2 * longest;
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] && compared[c] < length[c]) begin
          compared[c]++;
          if (scan_out[c] !== pattern[c][k - length[c]]) begin
            if (mismatched[c] < 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", c, k, scan_out[c],
                       pattern[c][k - length[c]]);
            end
            mismatched[c]++;
          end
        end
        pattern[c][k] = random_bit();
        scan_in[c] = pattern[c][k];
      end
      #(HALF_PERIOD) core_clk = 1'b1;
      #(HALF_PERIOD) core_clk = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %2d length %4d compared %4d mismatched %4d", c, length[c], compared[c],
               mismatched[c]);
      if (mismatched[c] != 0 || compared[c] != length[c]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan shift FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift PASS: %0d chains, %0d flops, %0d cycles", CHAINS, total, cycles);
    $finish;
  end

endmodule
