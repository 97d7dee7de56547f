module chan_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] in_phase,
  input  logic signed [17:0] quadrature,
  input  logic               in_valid,
  input  logic               in_mark,
  input  logic               pattern,
  input  logic [1:0]         chan_id,
  output logic [63:0]        out_data,
  output logic               out_valid,
  output logic               out_mark,
  output logic               out_mark_pos
);

  logic signed [15:0] sample_in_phase;
  logic signed [15:0] sample_quadrature;
  logic               sample_valid;
  logic               sample_mark;
  logic               high_half;
  logic [31:0]        low_half;
  logic               low_mark;
  logic [31:0]        word_count;

  // round to 16 bits, the input is the filter sum over 2^18
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_in_phase <= '0;
      sample_quadrature <= '0;
      sample_valid <= 1'b0;
      sample_mark <= 1'b0;
    end else begin
      sample_in_phase <= saturate(18'((19'(in_phase) + 19'sd1) >>> 1));
      sample_quadrature <= saturate(18'((19'(quadrature) + 19'sd1) >>> 1));
      sample_valid <= in_valid;
      sample_mark <= in_mark;
    end
  end

  // two complex samples per word, earlier one in the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half <= 1'b0;
      low_half <= '0;
      low_mark <= 1'b0;
      word_count <= '0;
      out_data <= '0;
      out_valid <= 1'b0;
      out_mark <= 1'b0;
      out_mark_pos <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (sample_valid) begin
        high_half <= !high_half;
        if (!high_half) begin
          low_half <= {sample_quadrature, sample_in_phase};
          low_mark <= sample_mark;
        end else begin
          if (pattern) begin
            out_data <= {chan_id, 30'd0, word_count};
          end else begin
            out_data <= {sample_quadrature, sample_in_phase, low_half};
          end
          out_valid <= 1'b1;
          out_mark <= low_mark || sample_mark;
          out_mark_pos <= sample_mark;
          word_count <= word_count + 32'd1;
        end
      end
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end
    if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
