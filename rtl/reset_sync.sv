module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic released;

  // in test mode only core_rst_n reaches the flops, so a shifted 0 cannot reset the domain
  assign clear_n = test_mode ? test_rst_n : arst_n;

  synchronizer u_sync (
    .clk      (clk),
    .rst_n    (clear_n),
    .data_in  (1'b1),
    .data_out (released)
  );

  assign rst_n = test_mode ? test_rst_n : released;

endmodule
