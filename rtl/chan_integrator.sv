module chan_integrator #(
  parameter int IN_WIDTH = 38
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [IN_WIDTH-1:0] in_even,
  input  logic signed [IN_WIDTH-1:0] in_odd,
  output logic signed [37:0]         out_even,
  output logic signed [37:0]         out_odd
);

  localparam int SumWidth = (IN_WIDTH < 38) ? IN_WIDTH + 1 : 38;

  logic signed [SumWidth-1:0] pair_sum;
  logic signed [IN_WIDTH-1:0] even_delayed;

  // the pair sum is formed a cycle ahead, so the loop holds one adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      even_delayed <= '0;
      out_even <= '0;
      out_odd <= '0;
    end else begin
      pair_sum <= SumWidth'(in_even) + SumWidth'(in_odd);
      even_delayed <= in_even;
      out_odd <= out_odd + 38'(pair_sum);
      out_even <= out_odd + 38'(even_delayed);
    end
  end

endmodule
