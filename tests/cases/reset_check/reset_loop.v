module reset_loop(smp_clk, smp_rst_n, test_mode, data_in, data_out);
  input smp_clk;
  input smp_rst_n;
  input test_mode;
  input data_in;
  output data_out;
  wire held;
  wire reset_n;
  wire source_q;

  sg13g2_dfrbpq_1 \source$_DFF_PN0_  (.CLK(smp_clk), .D(data_in), .RESET_B(reset_n), .Q(source_q));
  sg13g2_nand2_1 hold (.A(source_q), .B(reset_n), .Y(held));
  sg13g2_inv_1 invert (.A(held), .Y(reset_n));
  sg13g2_dfrbpq_1 \capture$_DFF_PN0_  (.CLK(smp_clk), .D(data_in), .RESET_B(reset_n), .Q(data_out));
endmodule
