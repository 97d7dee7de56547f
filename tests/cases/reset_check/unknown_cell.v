module unknown_cell(smp_clk, smp_rst_n, test_mode, data_in, data_out);
  input smp_clk;
  input smp_rst_n;
  input test_mode;
  input data_in;
  output data_out;
  wire reset_n;

  reset_filter u_filter (.A(smp_rst_n), .X(reset_n));
  sg13g2_dfrbpq_1 \capture$_DFF_PN0_  (.CLK(smp_clk), .D(data_in), .RESET_B(reset_n), .Q(data_out));
endmodule
