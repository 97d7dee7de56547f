// behaviour of the kit's latch-based clock gate, for simulators that cannot run its timing-check model
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enabled;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
