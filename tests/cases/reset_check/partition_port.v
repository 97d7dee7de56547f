module partition_port(smp_clk, smp_rst_n, test_mode, enable);
  input smp_clk;
  input smp_rst_n;
  input test_mode;
  input enable;
  wire gated_clock;
  wire [63:0] partition_data;

  sg13g2_slgcp_1 \u_gate.u_cell  (.CLK(smp_clk), .GATE(enable), .SCE(test_mode), .GCLK(gated_clock));
  ddc_channel u_chan0 (.smp_clk(gated_clock), .rst_n(smp_rst_n), .out_data(partition_data));
endmodule
