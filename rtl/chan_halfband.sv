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
  output logic signed [35:0] out_in_phase,
  output logic signed [35:0] out_quadrature,
  output logic               out_valid,
  output logic               out_mark
);

  // odd input samples meet the coefficient pairs, even ones the centre tap
  localparam int Pairs = (HB_TAPS + 1) / 4;
  localparam int Terms = Pairs + 1;
  localparam int Groups = (Terms + 3) / 4;

  logic signed [17:0] odd_line [2][2*Pairs];
  logic signed [17:0] even_line [2][Pairs];
  logic signed [18:0] pair_sum [2][Pairs];
  logic signed [17:0] centre [2];
  logic signed [35:0] product [2][Terms];
  logic signed [35:0] partial [2][Groups];
  logic signed [35:0] total [2];
  logic [4:0]         valid_line;
  logic [4:0]         mark_line;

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

  // symmetric pre-add, products, two adder levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int pair = 0; pair < Pairs; pair++) begin
          pair_sum[rail][pair] <= '0;
        end
        for (int term = 0; term < Terms; term++) begin
          product[rail][term] <= '0;
        end
        for (int group = 0; group < Groups; group++) begin
          partial[rail][group] <= '0;
        end
        centre[rail] <= '0;
        total[rail] <= '0;
      end
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        for (int pair = 0; pair < Pairs; pair++) begin
          pair_sum[rail][pair] <= 19'(odd_line[rail][pair]) + 19'(odd_line[rail][2*Pairs-1-pair]);
          product[rail][pair] <= 36'(pair_sum[rail][pair]) * 36'(pair_coeff(pair));
        end
        centre[rail] <= even_line[rail][Pairs-1];
        product[rail][Pairs] <= {{2{centre[rail][17]}}, centre[rail], 16'd0};

        for (int group = 0; group < Groups; group++) begin
          partial[rail][group] <= group_sum(product[rail], group);
        end
        total[rail] <= final_sum(partial[rail]);
      end
    end
  end

  function automatic logic signed [35:0] group_sum(input logic signed [35:0] terms [Terms], input int group);
    logic signed [35:0] sum;
    sum = '0;
    for (int term = 4 * group; term < 4 * group + 4; term++) begin
      if (term < Terms) begin
        sum = sum + terms[term];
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

  assign out_in_phase = total[0];
  assign out_quadrature = total[1];
  assign out_valid = valid_line[4];
  assign out_mark = mark_line[4];

endmodule
