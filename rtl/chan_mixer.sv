module chan_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [7:0]  sample,
  input  logic signed [15:0] minus_sine,
  input  logic signed [15:0] cosine,
  output logic signed [13:0] in_phase,
  output logic signed [13:0] quadrature
);

  logic signed [15:0] product_in_phase;
  logic signed [15:0] product_quadrature;

  // products keep bits 23:8, which is all that rounding at bit 9 reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_in_phase <= '0;
      product_quadrature <= '0;
    end else begin
      product_in_phase <= 16'((24'(sample) * 24'(cosine)) >>> 8);
      product_quadrature <= 16'((24'(sample) * 24'(minus_sine)) >>> 8);
    end
  end

  // round to 14 bits and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
      quadrature <= '0;
    end else begin
      in_phase <= saturate(16'((17'(product_in_phase) + 17'sd1) >>> 1));
      quadrature <= saturate(16'((17'(product_quadrature) + 17'sd1) >>> 1));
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
