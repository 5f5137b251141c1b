`timescale 1ns/1fs

module fourstate_tb;

  localparam realtime CoreHalf = 3.90625ns;
  localparam realtime LaneHalf = 12.5ns;
  localparam realtime ApbHalf = 10ns;
  localparam realtime ResetLength = 100ns;
  localparam int SettleCycles = 4;
  localparam int RunCycles = 400;

  // clocks
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic       pclk = 1'b0;

  always #CoreHalf core_clk = ~core_clk;
  always #ApbHalf pclk = ~pclk;

  // the lane clocks are asynchronous to each other, so each starts at its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(lane * 3.7ns);
      forever #LaneHalf lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // inputs at known values
  logic        core_rst_n = 1'b1;
  logic [3:0]  lane_rst_n = 4'b1111;
  logic        presetn = 1'b1;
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

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = '0;
    end
  end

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

  // every reset together, at its minimum length
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #20ns;
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    presetn = 1'b0;
    #ResetLength;
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    presetn = 1'b1;
  end

  // outputs checked from the fourth cycle of their clock after the release
  localparam int CoreCount = 8;
  localparam int ApbCount = 3;

  string core_name [CoreCount] = '{"tx_fire", "tx_mux_en", "tx_armed", "res_valid", "res_last",
                                   "tx_delay", "tx_mux_sel", "res_data"};
  string apb_name [ApbCount] = '{"pready", "pslverr", "irq"};
  int core_unknown [CoreCount];
  int apb_unknown [ApbCount];
  int core_checked = 0;
  int apb_checked = 0;
  bit core_window = 1'b0;
  bit apb_window = 1'b0;

  function automatic bit core_is_unknown(input int index);
    case (index)
      0: return $isunknown(tx_fire);
      1: return $isunknown(tx_mux_en);
      2: return $isunknown(tx_armed);
      3: return $isunknown(res_valid);
      4: return $isunknown(res_last);
      5: return $isunknown(tx_delay);
      6: return $isunknown(tx_mux_sel);
      default: return $isunknown(res_data);
    endcase
  endfunction

  function automatic bit apb_is_unknown(input int index);
    case (index)
      0: return $isunknown(pready);
      1: return $isunknown(pslverr);
      default: return $isunknown(irq);
    endcase
  endfunction

  function automatic string core_value(input int index);
    case (index)
      0: return $sformatf("%b", tx_fire);
      1: return $sformatf("%b", tx_mux_en);
      2: return $sformatf("%b", tx_armed);
      3: return $sformatf("%b", res_valid);
      4: return $sformatf("%b", res_last);
      5: return $sformatf("%h", tx_delay);
      6: return $sformatf("%h", tx_mux_sel);
      default: return $sformatf("%h", res_data);
    endcase
  endfunction

  initial begin
    @(posedge core_rst_n);
    repeat (SettleCycles) @(posedge core_clk);
    core_window = 1'b1;
  end

  initial begin
    @(posedge presetn);
    repeat (SettleCycles) @(posedge pclk);
    apb_window = 1'b1;
  end

  // sampled in mid-cycle, away from both edges
  always @(negedge core_clk) begin
    if (core_window) begin
      core_checked++;
      for (int index = 0; index < CoreCount; index++) begin
        if (core_is_unknown(index)) begin
          if (core_unknown[index] == 0) begin
            $error("%s unknown at %t: %s", core_name[index], $realtime, core_value(index));
          end
          core_unknown[index]++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_window) begin
      apb_checked++;
      for (int index = 0; index < ApbCount; index++) begin
        if (apb_is_unknown(index)) begin
          if (apb_unknown[index] == 0) begin
            $error("%s unknown at %t: %b", apb_name[index], $realtime,
                   index == 0 ? pready : index == 1 ? pslverr : irq);
          end
          apb_unknown[index]++;
        end
      end
    end
  end

  // two reads during the window keep the bridge's handshake moving
  int reads_done = 0;

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    @(posedge pclk);
    paddr <= address;
    pwrite <= 1'b0;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= '0;
    reads_done++;
  endtask

  initial begin
    logic [31:0] data;

    wait (apb_window);
    repeat (10) @(posedge pclk);
    apb_read(14'h0FC, data);
    if (data[31:16] !== 16'hACA5) begin
      $error("ID read returned %h", data);
    end
    apb_read(14'h004, data);
  end

  // end of run and verdict
  initial begin
    int failed;

    @(posedge core_rst_n);
    repeat (RunCycles) @(posedge core_clk);
    failed = 0;
    for (int index = 0; index < CoreCount; index++) begin
      $display("fourstate: %s unknown in %0d of %0d core cycles", core_name[index],
               core_unknown[index], core_checked);
      failed += core_unknown[index] != 0;
    end
    for (int index = 0; index < ApbCount; index++) begin
      $display("fourstate: %s unknown in %0d of %0d pclk cycles", apb_name[index],
               apb_unknown[index], apb_checked);
      failed += apb_unknown[index] != 0;
    end

    // a run that checked too few cycles proves nothing
    if (core_checked < RunCycles - SettleCycles - 1 || apb_checked < 100 || reads_done < 2) begin
      $error("only %0d core cycles, %0d pclk cycles and %0d reads checked", core_checked,
             apb_checked, reads_done);
      failed++;
    end

    if (failed == 0) begin
      $display("fourstate: PASS, %0d outputs known after reset", CoreCount + ApbCount);
    end else begin
      $error("fourstate: FAIL, %0d outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
