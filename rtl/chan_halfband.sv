module chan_halfband
  import hb_coeff_pkg::*;
#(
  parameter int HB_TAPS = HB_TAPS_DEFAULT
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] in_phase,
  input  logic signed [17:0] quadrature,
  input  logic               in_valid,
  input  logic               in_index_odd,
  input  logic               in_mark,
  output logic signed [17:0] out_in_phase,
  output logic signed [17:0] out_quadrature,
  output logic               out_valid,
  output logic               out_mark
);

  // odd input samples meet the coefficient pairs, even ones the centre tap
  localparam int Pairs = (HB_TAPS + 1) / 4;
  localparam int Terms = Pairs + 1;
  localparam int Groups = (Terms + 3) / 4;

  logic signed [17:0] odd_line [2][2*Pairs];
  logic signed [17:0] even_line [2][Pairs];
  logic signed [18:0] pair_sum [Pairs];
  logic signed [17:0] centre;
  logic signed [35:0] partial [Groups];
  logic signed [17:0] total;
  logic signed [17:0] total_in_phase;
  logic [4:0]         valid_line;
  logic [4:0]         mark_line;
  logic               quadrature_turn;

  function automatic logic signed [17:0] pair_coeff(input int pair);
    return 18'(hb_coeff(HB_TAPS, 2 * pair));
  endfunction

  // delay lines, one shift per input sample of their phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int tap = 0; tap < 2 * Pairs; tap++) begin
          odd_line[rail][tap] <= '0;
        end
        for (int tap = 0; tap < Pairs; tap++) begin
          even_line[rail][tap] <= '0;
        end
      end
    end else if (in_valid) begin
      if (in_index_odd) begin
        odd_line[0][0] <= in_phase;
        odd_line[1][0] <= quadrature;
        for (int rail = 0; rail < 2; rail++) begin
          for (int tap = 1; tap < 2 * Pairs; tap++) begin
            odd_line[rail][tap] <= odd_line[rail][tap-1];
          end
        end
      end else begin
        even_line[0][0] <= in_phase;
        even_line[1][0] <= quadrature;
        for (int rail = 0; rail < 2; rail++) begin
          for (int tap = 1; tap < Pairs; tap++) begin
            even_line[rail][tap] <= even_line[rail][tap-1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      mark_line <= '0;
    end else begin
      valid_line <= {valid_line[3:0], in_valid && in_index_odd};
      mark_line <= {mark_line[3:0], in_valid && in_index_odd && in_mark};
    end
  end

  // the two rails share the arithmetic, in phase first and quadrature in the
  // next cycle, because a new input sample is at least two cycles away
  assign quadrature_turn = valid_line[1];

  // symmetric pre-add, products with group sums, final sum; the sum keeps
  // bits 35:18 only, because rounding at bit 19 reads no lower bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < Pairs; pair++) begin
        pair_sum[pair] <= '0;
      end
      for (int group = 0; group < Groups; group++) begin
        partial[group] <= '0;
      end
      centre <= '0;
      total <= '0;
      total_in_phase <= '0;
    end else begin
      for (int pair = 0; pair < Pairs; pair++) begin
        pair_sum[pair] <= 19'(odd_line[quadrature_turn][pair]) + 19'(odd_line[quadrature_turn][2*Pairs-1-pair]);
      end
      centre <= even_line[quadrature_turn][Pairs-1];
      for (int group = 0; group < Groups; group++) begin
        partial[group] <= group_sum(pair_sum, centre, group);
      end
      total <= 18'(final_sum(partial) >>> 18);
      total_in_phase <= total;
    end
  end

  function automatic logic signed [35:0] group_sum(input logic signed [18:0] sums [Pairs],
                                                   input logic signed [17:0] middle, input int group);
    logic signed [35:0] sum;
    sum = '0;
    for (int term = 4 * group; term < 4 * group + 4; term++) begin
      if (term < Pairs) begin
        sum = sum + 36'(sums[term]) * 36'(pair_coeff(term));
      end else if (term == Pairs) begin
        sum = sum + {{2{middle[17]}}, middle, 16'd0};
      end
    end
    return sum;
  endfunction

  function automatic logic signed [35:0] final_sum(input logic signed [35:0] terms [Groups]);
    logic signed [35:0] sum;
    sum = '0;
    for (int group = 0; group < Groups; group++) begin
      sum = sum + terms[group];
    end
    return sum;
  endfunction

  assign out_in_phase = total_in_phase;
  assign out_quadrature = total;
  assign out_valid = valid_line[4];
  assign out_mark = mark_line[4];

endmodule
