module chan_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] fcw,
  output logic [15:0] phase_even,
  output logic [15:0] phase_odd
);

  logic [30:0] step;
  logic [30:0] accumulator;

  // the accumulator holds phase bits 31:1, since it advances by 2 fcw; the
  // step register is zero for the first cycle out of reset, so the
  // accumulator reads zero for two cycles and lines up with local pair 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      accumulator <= '0;
      phase_even <= '0;
      phase_odd <= '0;
    end else begin
      step <= fcw[30:0];
      accumulator <= accumulator + step;
      phase_even <= accumulator[30:15];
      phase_odd <= 16'(({accumulator, 1'b0} + fcw) >> 16);
    end
  end

endmodule
