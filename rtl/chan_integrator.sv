module chan_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [37:0] in_even,
  input  logic signed [37:0] in_odd,
  output logic signed [37:0] out_even,
  output logic signed [37:0] out_odd
);

  logic signed [37:0] pair_sum;
  logic signed [37:0] even_delayed;

  // the pair sum is formed a cycle ahead, so the loop holds one adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      even_delayed <= '0;
      out_even <= '0;
      out_odd <= '0;
    end else begin
      pair_sum <= in_even + in_odd;
      even_delayed <= in_even;
      out_odd <= out_odd + pair_sum;
      out_even <= out_odd + even_delayed;
    end
  end

endmodule
