module hold_case (clk, rst_n, din, scan_in, scan_en, dout);
  input clk;
  input rst_n;
  input din;
  input scan_in;
  input scan_en;
  output dout;

  wire first_q;
  wire second_q;
  wire scan_held;
  wire open_end;

  sg13g2_sdfrbpq_1 first_reg (.CLK(clk), .D(din), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(first_q));
  sg13g2_buf_1 hold1 (.A(first_q), .X(scan_held));
  sg13g2_sdfrbpq_1 second_reg (.CLK(clk), .D(first_q), .RESET_B(rst_n), .SCD(scan_held), .SCE(scan_en), .Q(second_q));
  sg13g2_dlygate4sd3_1 hold2 (.A(first_q), .X(open_end));
  sg13g2_buf_1 output_buffer (.A(second_q), .X(dout));
endmodule
