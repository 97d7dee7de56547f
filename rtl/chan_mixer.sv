module chan_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [7:0]  sample,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] cosine,
  output logic signed [13:0] in_phase,
  output logic signed [13:0] quadrature
);

  logic signed [23:0] product_cosine;
  logic signed [23:0] product_sine;
  logic signed [24:0] rounded_in_phase;
  logic signed [24:0] rounded_quadrature;
  logic signed [15:0] scaled_in_phase;
  logic signed [15:0] scaled_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_cosine <= '0;
      product_sine <= '0;
    end else begin
      product_cosine <= 24'(sample) * 24'(cosine);
      product_sine <= 24'(sample) * 24'(sine);
    end
  end

  // round to 14 bits, quadrature takes minus the sine
  assign rounded_in_phase = 25'(product_cosine) + 25'sd256;
  assign rounded_quadrature = 25'sd256 - 25'(product_sine);
  assign scaled_in_phase = 16'(rounded_in_phase >>> 9);
  assign scaled_quadrature = 16'(rounded_quadrature >>> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
      quadrature <= '0;
    end else begin
      in_phase <= saturate(scaled_in_phase);
      quadrature <= saturate(scaled_quadrature);
    end
  end

  function automatic logic signed [13:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'sd8191;
    end
    if (value < -16'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

endmodule
