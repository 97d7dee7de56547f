module chan_sine_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [15:0] phase,
  output logic signed [15:0] minus_sine,
  output logic signed [15:0] cosine
);

  logic [1:0]  quadrant_lookup;
  logic [14:0] base_direct;
  logic [9:0]  slope_direct;
  logic [7:0]  fraction_direct;
  logic [7:0]  fraction_mirror;
  logic [14:0] base_mirror;
  logic [9:0]  slope_mirror;

  logic [1:0]  quadrant_product;
  logic [14:0] base_direct_product;
  logic [14:0] base_mirror_product;
  logic [9:0]  product_direct;
  logic [9:0]  product_mirror;

  logic [14:0] magnitude_direct;
  logic [14:0] magnitude_mirror;

  // quarter-wave table, base = min(32767, round(32768 sin(pi/2 j/64))) and
  // slope = base[j+1] - base[j]
  function automatic logic [24:0] quarter_wave(input logic [5:0] index);
    logic [14:0] base;
    logic [9:0]  slope;
    case (index)
      6'd0: begin base = 15'd0; slope = 10'd804; end
      6'd1: begin base = 15'd804; slope = 10'd804; end
      6'd2: begin base = 15'd1608; slope = 10'd803; end
      6'd3: begin base = 15'd2411; slope = 10'd801; end
      6'd4: begin base = 15'd3212; slope = 10'd799; end
      6'd5: begin base = 15'd4011; slope = 10'd797; end
      6'd6: begin base = 15'd4808; slope = 10'd794; end
      6'd7: begin base = 15'd5602; slope = 10'd791; end
      6'd8: begin base = 15'd6393; slope = 10'd787; end
      6'd9: begin base = 15'd7180; slope = 10'd782; end
      6'd10: begin base = 15'd7962; slope = 10'd778; end
      6'd11: begin base = 15'd8740; slope = 10'd772; end
      6'd12: begin base = 15'd9512; slope = 10'd767; end
      6'd13: begin base = 15'd10279; slope = 10'd760; end
      6'd14: begin base = 15'd11039; slope = 10'd754; end
      6'd15: begin base = 15'd11793; slope = 10'd747; end
      6'd16: begin base = 15'd12540; slope = 10'd739; end
      6'd17: begin base = 15'd13279; slope = 10'd731; end
      6'd18: begin base = 15'd14010; slope = 10'd723; end
      6'd19: begin base = 15'd14733; slope = 10'd714; end
      6'd20: begin base = 15'd15447; slope = 10'd704; end
      6'd21: begin base = 15'd16151; slope = 10'd695; end
      6'd22: begin base = 15'd16846; slope = 10'd685; end
      6'd23: begin base = 15'd17531; slope = 10'd674; end
      6'd24: begin base = 15'd18205; slope = 10'd663; end
      6'd25: begin base = 15'd18868; slope = 10'd652; end
      6'd26: begin base = 15'd19520; slope = 10'd640; end
      6'd27: begin base = 15'd20160; slope = 10'd628; end
      6'd28: begin base = 15'd20788; slope = 10'd615; end
      6'd29: begin base = 15'd21403; slope = 10'd603; end
      6'd30: begin base = 15'd22006; slope = 10'd589; end
      6'd31: begin base = 15'd22595; slope = 10'd575; end
      6'd32: begin base = 15'd23170; slope = 10'd562; end
      6'd33: begin base = 15'd23732; slope = 10'd547; end
      6'd34: begin base = 15'd24279; slope = 10'd533; end
      6'd35: begin base = 15'd24812; slope = 10'd518; end
      6'd36: begin base = 15'd25330; slope = 10'd503; end
      6'd37: begin base = 15'd25833; slope = 10'd487; end
      6'd38: begin base = 15'd26320; slope = 10'd471; end
      6'd39: begin base = 15'd26791; slope = 10'd455; end
      6'd40: begin base = 15'd27246; slope = 10'd438; end
      6'd41: begin base = 15'd27684; slope = 10'd422; end
      6'd42: begin base = 15'd28106; slope = 10'd405; end
      6'd43: begin base = 15'd28511; slope = 10'd388; end
      6'd44: begin base = 15'd28899; slope = 10'd370; end
      6'd45: begin base = 15'd29269; slope = 10'd353; end
      6'd46: begin base = 15'd29622; slope = 10'd335; end
      6'd47: begin base = 15'd29957; slope = 10'd317; end
      6'd48: begin base = 15'd30274; slope = 10'd298; end
      6'd49: begin base = 15'd30572; slope = 10'd281; end
      6'd50: begin base = 15'd30853; slope = 10'd261; end
      6'd51: begin base = 15'd31114; slope = 10'd243; end
      6'd52: begin base = 15'd31357; slope = 10'd224; end
      6'd53: begin base = 15'd31581; slope = 10'd205; end
      6'd54: begin base = 15'd31786; slope = 10'd186; end
      6'd55: begin base = 15'd31972; slope = 10'd166; end
      6'd56: begin base = 15'd32138; slope = 10'd148; end
      6'd57: begin base = 15'd32286; slope = 10'd127; end
      6'd58: begin base = 15'd32413; slope = 10'd109; end
      6'd59: begin base = 15'd32522; slope = 10'd88; end
      6'd60: begin base = 15'd32610; slope = 10'd69; end
      6'd61: begin base = 15'd32679; slope = 10'd50; end
      6'd62: begin base = 15'd32729; slope = 10'd29; end
      6'd63: begin base = 15'd32758; slope = 10'd9; end
      default: begin base = 15'd0; slope = 10'd0; end
    endcase
    return {base, slope};
  endfunction

  // table lookup for r and for its complement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_lookup <= '0;
      base_direct <= '0;
      slope_direct <= '0;
      fraction_direct <= '0;
      base_mirror <= '0;
      slope_mirror <= '0;
    end else begin
      quadrant_lookup <= phase[15:14];
      {base_direct, slope_direct} <= quarter_wave(phase[13:8]);
      fraction_direct <= phase[7:0];
      {base_mirror, slope_mirror} <= quarter_wave(~phase[13:8]);
    end
  end

  // interpolation products, the low byte only ever falls away in the shift
  assign fraction_mirror = ~fraction_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_product <= '0;
      base_direct_product <= '0;
      base_mirror_product <= '0;
      product_direct <= '0;
      product_mirror <= '0;
    end else begin
      quadrant_product <= quadrant_lookup;
      base_direct_product <= base_direct;
      base_mirror_product <= base_mirror;
      product_direct <= 10'((18'(slope_direct) * 18'(fraction_direct)) >> 8);
      product_mirror <= 10'((18'(slope_mirror) * 18'(fraction_mirror)) >> 8);
    end
  end

  assign magnitude_direct = base_direct_product + 15'(product_direct);
  assign magnitude_mirror = base_mirror_product + 15'(product_mirror);

  // quadrant signs, cosine is the sine a quarter turn ahead, and the sine
  // leaves negated because the mixer takes minus the sine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_sine <= '0;
      cosine <= '0;
    end else begin
      case (quadrant_product)
        2'd0: begin
          minus_sine <= -16'(magnitude_direct);
          cosine <= 16'(magnitude_mirror);
        end
        2'd1: begin
          minus_sine <= -16'(magnitude_mirror);
          cosine <= -16'(magnitude_direct);
        end
        2'd2: begin
          minus_sine <= 16'(magnitude_direct);
          cosine <= -16'(magnitude_mirror);
        end
        default: begin
          minus_sine <= 16'(magnitude_mirror);
          cosine <= 16'(magnitude_direct);
        end
      endcase
    end
  end

endmodule
