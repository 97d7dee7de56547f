module port_reset(smp_clk, smp_rst_n, test_mode, data_in, data_out);
  input smp_clk;
  input smp_rst_n;
  input test_mode;
  input [1:0] data_in;
  output [1:0] data_out;
  wire reset_buffered;

  sg13g2_buf_1 reset_buffer (.A(smp_rst_n), .X(reset_buffered));
  sg13g2_dfrbpq_1 \capture[0]$_DFF_PN0_  (.CLK(smp_clk), .D(data_in[0]), .RESET_B(reset_buffered), .Q(data_out[0]));
  sg13g2_dfrbpq_1 \capture[1]$_DFF_PN0_  (.CLK(smp_clk), .D(data_in[1]), .RESET_B(reset_buffered), .Q(data_out[1]));
endmodule
