module chan_comb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0]         shift,
  input  logic signed [37:0] in_phase_even,
  input  logic signed [37:0] in_phase_odd,
  input  logic signed [37:0] quadrature_even,
  input  logic signed [37:0] quadrature_odd,
  input  logic               take_odd,
  input  logic               sample_valid,
  input  logic               sample_index_odd,
  input  logic               sample_mark,
  output logic signed [17:0] out_in_phase,
  output logic signed [17:0] out_quadrature,
  output logic               out_valid,
  output logic               out_index_odd,
  output logic               out_mark
);

  localparam int Stages = 4;

  logic signed [37:0] decimated [2];
  logic signed [37:0] comb_out [2][Stages];
  logic signed [37:0] comb_last [2][Stages];
  logic signed [37:0] comb_in [2][Stages];
  logic [Stages-1:0]  stage_valid;
  logic signed [37:0] shifted [2];
  logic [4:0]         shift_limited;
  logic [Stages+1:0]  valid_line;
  logic [Stages+1:0]  index_odd_line;
  logic [Stages+1:0]  mark_line;

  assign shift_limited = (shift > 5'd20) ? 5'd20 : shift;

  // decimation register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated[0] <= '0;
      decimated[1] <= '0;
    end else begin
      decimated[0] <= take_odd ? in_phase_odd : in_phase_even;
      decimated[1] <= take_odd ? quadrature_odd : quadrature_even;
    end
  end

  // sideband of the output-rate pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      index_odd_line <= '0;
      mark_line <= '0;
    end else begin
      valid_line <= {valid_line[Stages:0], sample_valid};
      index_odd_line <= {index_odd_line[Stages:0], sample_index_odd};
      mark_line <= {mark_line[Stages:0], sample_mark};
    end
  end

  assign stage_valid = {valid_line[Stages-2:0], sample_valid};

  // combs at the output rate, then the output shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int stage = 0; stage < Stages; stage++) begin
          comb_out[rail][stage] <= '0;
          comb_last[rail][stage] <= '0;
        end
        shifted[rail] <= '0;
      end
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int stage = 0; stage < Stages; stage++) begin
          comb_out[rail][stage] <= comb_in[rail][stage] - comb_last[rail][stage];
          if (stage_valid[stage]) begin
            comb_last[rail][stage] <= comb_in[rail][stage];
          end
        end
        shifted[rail] <= comb_out[rail][Stages-1] >>> shift_limited;
      end
    end
  end

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      comb_in[rail][0] = decimated[rail];
      for (int stage = 1; stage < Stages; stage++) begin
        comb_in[rail][stage] = comb_out[rail][stage-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_in_phase <= '0;
      out_quadrature <= '0;
    end else begin
      out_in_phase <= saturate(shifted[0]);
      out_quadrature <= saturate(shifted[1]);
    end
  end

  assign out_valid = valid_line[Stages+1];
  assign out_index_odd = index_odd_line[Stages+1];
  assign out_mark = mark_line[Stages+1];

  function automatic logic signed [17:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd131071) begin
      return 18'sd131071;
    end
    if (value < -38'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

endmodule
