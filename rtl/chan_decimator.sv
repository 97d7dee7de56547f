module chan_decimator
  import hb_coeff_pkg::*;
#(
  parameter int HB_TAPS = HB_TAPS_DEFAULT,
  parameter int INTEGRATOR_OUTPUT = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       live,
  input  logic [5:0] decim,
  input  logic       trigger,
  input  logic       trigger_odd,
  output logic       take_odd,
  output logic       sample_valid,
  output logic       sample_index_odd,
  output logic       sample_mark
);

  // the trigger register names the pair five cycles behind the input register,
  // and the countdown is loaded two cycles later, when the last integrator
  // holds the pair INTEGRATOR_OUTPUT - 7 pairs before the named one
  localparam int CountdownOffset = 2 * (INTEGRATOR_OUTPUT - 7);
  localparam int HalfDelay = (HB_TAPS - 1) / 2;

  logic [5:0]         ratio_minus_one;
  logic [5:0]         distance;
  logic               index_odd;
  logic [11:0]        group_delay;
  logic               trigger_delayed;
  logic               trigger_odd_delayed;
  logic               mark_pending;
  logic signed [11:0] mark_distance;
  logic               mark_hit;
  logic               take;

  assign ratio_minus_one = (decim < 6'd3) ? 6'd3 : decim;

  // decimation instant, distance counts samples from the current even sample
  assign take = live && (distance <= 6'd1);
  assign take_odd = distance[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      index_odd <= 1'b0;
    end else begin
      if (!live) begin
        distance <= ratio_minus_one;
      end else if (take) begin
        distance <= distance + ratio_minus_one - 6'd1;
      end else begin
        distance <= distance - 6'd2;
      end
      if (take) begin
        index_odd <= !index_odd;
      end
    end
  end

  // trigger countdown, group delay 2(R-1) + R(HB_TAPS-1)/2 samples
  assign group_delay = 12'(2 * ratio_minus_one) + 12'(HalfDelay) * 12'(ratio_minus_one + 6'd1) + 12'(CountdownOffset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_delayed <= 1'b0;
      trigger_odd_delayed <= 1'b0;
    end else begin
      trigger_delayed <= trigger;
      trigger_odd_delayed <= trigger_odd;
    end
  end

  assign mark_hit = mark_pending && take && index_odd && ($signed({11'd0, take_odd}) >= mark_distance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
      mark_distance <= '0;
    end else begin
      if (trigger_delayed) begin
        mark_pending <= 1'b1;
        mark_distance <= $signed(group_delay + {11'd0, trigger_odd_delayed});
      end else begin
        if (mark_hit) begin
          mark_pending <= 1'b0;
        end
        if (mark_pending) begin
          mark_distance <= mark_distance - 12'sd2;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index_odd <= 1'b0;
      sample_mark <= 1'b0;
    end else begin
      sample_valid <= take;
      sample_index_odd <= index_odd;
      sample_mark <= mark_hit;
    end
  end

endmodule
