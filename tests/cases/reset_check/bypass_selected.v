module bypass_selected(smp_clk, smp_rst_n, test_mode, data_in, data_out);
  input smp_clk;
  input smp_rst_n;
  input test_mode;
  input data_in;
  output data_out;
  wire meta;
  wire synced;
  wire tie_high;
  wire reset_n;

  sg13g2_tiehi tie (.L_HI(tie_high));
  sg13g2_dfrbpq_1 \u_sync.meta$_DFF_P_  (.CLK(smp_clk), .D(smp_rst_n), .RESET_B(tie_high), .Q(meta));
  sg13g2_dfrbpq_1 \u_sync.synced$_DFF_P_  (.CLK(smp_clk), .D(meta), .RESET_B(tie_high), .Q(synced));
  sg13g2_mux2_1 bypass (.A0(smp_rst_n), .A1(synced), .S(test_mode), .X(reset_n));
  sg13g2_dfrbpq_1 \capture$_DFF_PN0_  (.CLK(smp_clk), .D(data_in), .RESET_B(reset_n), .Q(data_out));
endmodule
