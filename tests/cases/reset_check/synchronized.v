module synchronized(smp_clk, smp_rst_n, test_mode, enable, data_in, data_out);
  input smp_clk;
  input smp_rst_n;
  input test_mode;
  input enable;
  input [1:0] data_in;
  output [1:0] data_out;
  wire meta;
  wire synced;
  wire tie_high;
  wire reset_n;
  wire reset_buffered;
  wire gated_clock;
  wire release_q;
  wire partition_reset_n;
  wire [63:0] partition_data;

  sg13g2_tiehi tie (.L_HI(tie_high));
  sg13g2_dfrbpq_1 \u_sync.meta$_DFF_P_  (.CLK(smp_clk), .D(smp_rst_n), .RESET_B(tie_high), .Q(meta));
  sg13g2_dfrbpq_1 \u_sync.synced$_DFF_P_  (.CLK(smp_clk), .D(meta), .RESET_B(tie_high), .Q(synced));
  sg13g2_mux2_1 bypass (.A0(synced), .A1(smp_rst_n), .S(test_mode), .X(reset_n));
  sg13g2_buf_2 reset_buffer (.A(reset_n), .X(reset_buffered));
  sg13g2_slgcp_1 \u_gate.u_cell  (.CLK(smp_clk), .GATE(enable), .SCE(test_mode), .GCLK(gated_clock));
  sg13g2_dfrbpq_1 \capture[0]$_DFF_PN0_  (.CLK(gated_clock), .D(data_in[0]), .RESET_B(reset_buffered), .Q(data_out[0]));
  sg13g2_dfrbpq_1 \capture[1]$_DFF_PN0_  (.CLK(gated_clock), .D(data_in[1]), .RESET_B(reset_buffered), .Q(data_out[1]));
  sg13g2_dfrbpq_1 \release_q$_DFF_PN0_  (.CLK(smp_clk), .D(enable), .RESET_B(reset_buffered), .Q(release_q));
  sg13g2_and2_1 partition_reset (.A(release_q), .B(reset_n), .X(partition_reset_n));
  ddc_channel u_chan0 (.smp_clk(gated_clock), .rst_n(partition_reset_n), .out_data(partition_data));
endmodule
