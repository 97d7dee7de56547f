module other_clock(smp_clk, rd_clk, smp_rst_n, test_mode, data_in, data_out);
  input smp_clk;
  input rd_clk;
  input smp_rst_n;
  input test_mode;
  input data_in;
  output data_out;
  wire meta;
  wire synced;
  wire synced_n;
  wire tie_high;
  wire reset_n;

  sg13g2_tiehi tie (.L_HI(tie_high));
  sg13g2_dfrbpq_1 \u_sync.meta$_DFF_P_  (.CLK(smp_clk), .D(smp_rst_n), .RESET_B(tie_high), .Q(meta));
  sg13g2_dfrbpq_1 \u_sync.synced$_DFF_P_  (.CLK(smp_clk), .D(meta), .RESET_B(tie_high), .Q(synced));
  sg13g2_inv_1 invert (.A(synced), .Y(synced_n));
  sg13g2_inv_1 restore (.A(synced_n), .Y(reset_n));
  sg13g2_dfrbpq_1 \read_side$_DFF_PN0_  (.CLK(rd_clk), .D(data_in), .RESET_B(reset_n), .Q(data_out));
endmodule
