module ddc_channel
  import hb_coeff_pkg::*;
#(
  parameter int HB_TAPS = HB_TAPS_DEFAULT
) (
  input  logic        smp_clk,
  input  logic        rst_n,
  input  logic [15:0] adc0_data,
  input  logic [15:0] adc1_data,
  input  logic        trig_valid,
  input  logic        trig_pos,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_mark,
  output logic        out_mark_pos,
  input  logic [1:0]  chan_id,
  input  logic        cfg_stream_sel,
  input  logic [31:0] cfg_fcw,
  input  logic [5:0]  cfg_decim,
  input  logic [4:0]  cfg_cic_shift,
  input  logic        cfg_pattern,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // pipeline depth from the input register to the last integrator
  localparam int IntegratorOutput = 16;

  logic [15:0]       adc0_sample;
  logic [15:0]       adc1_sample;
  logic              trigger;
  logic              trigger_odd;
  logic [1:0]        chan_id_sample;
  logic              stream_sel;
  logic [31:0]       fcw;
  logic [5:0]        decim;
  logic [4:0]        cic_shift;
  logic              pattern;
  logic [IntegratorOutput:1] live_line;

  logic signed [7:0] mixer_sample [2][5];
  logic [15:0]       phase [2];
  logic signed [15:0] minus_sine [2];
  logic signed [15:0] cosine [2];
  logic signed [13:0] mixed_in_phase [2];
  logic signed [13:0] mixed_quadrature [2];

  logic signed [37:0] integrator_in_phase [4][2];
  logic signed [37:0] integrator_quadrature [4][2];

  logic               take_odd;
  logic               decimated_valid;
  logic               decimated_index_odd;
  logic               decimated_mark;

  logic signed [17:0] filter_in_phase;
  logic signed [17:0] filter_quadrature;
  logic               filter_valid;
  logic               filter_index_odd;
  logic               filter_mark;

  logic signed [17:0] halfband_in_phase;
  logic signed [17:0] halfband_quadrature;
  logic               halfband_valid;
  logic               halfband_mark;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // input register at the pins
  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      adc0_sample <= '0;
      adc1_sample <= '0;
      trigger <= 1'b0;
      trigger_odd <= 1'b0;
      chan_id_sample <= '0;
      stream_sel <= 1'b0;
      fcw <= '0;
      decim <= '0;
      cic_shift <= '0;
      pattern <= 1'b0;
    end else begin
      adc0_sample <= adc0_data;
      adc1_sample <= adc1_data;
      trigger <= trig_valid;
      trigger_odd <= trig_pos;
      chan_id_sample <= chan_id;
      stream_sel <= cfg_stream_sel;
      fcw <= cfg_fcw;
      decim <= cfg_decim;
      cic_shift <= cfg_cic_shift;
      pattern <= cfg_pattern;
    end
  end

  // local pair 0 sits in the input register in the first cycle out of reset
  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_line <= '0;
    end else begin
      live_line <= {live_line[IntegratorOutput-1:1], 1'b1};
    end
  end

  // stream select and delay to the mixer
  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int stage = 0; stage < 5; stage++) begin
          mixer_sample[slot][stage] <= '0;
        end
      end
    end else begin
      mixer_sample[0][0] <= stream_sel ? adc1_sample[7:0] : adc0_sample[7:0];
      mixer_sample[1][0] <= stream_sel ? adc1_sample[15:8] : adc0_sample[15:8];
      for (int slot = 0; slot < 2; slot++) begin
        for (int stage = 1; stage < 5; stage++) begin
          mixer_sample[slot][stage] <= mixer_sample[slot][stage-1];
        end
      end
    end
  end

  chan_nco u_nco (
    .clk        (smp_clk),
    .rst_n      (rst_n),
    .fcw        (fcw),
    .phase_even (phase[0]),
    .phase_odd  (phase[1])
  );

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    chan_sine_table u_sine_table (
      .clk        (smp_clk),
      .rst_n      (rst_n),
      .phase      (phase[slot]),
      .minus_sine (minus_sine[slot]),
      .cosine     (cosine[slot])
    );

    chan_mixer u_mixer (
      .clk        (smp_clk),
      .rst_n      (rst_n),
      .sample     (mixer_sample[slot][4]),
      .minus_sine (minus_sine[slot]),
      .cosine     (cosine[slot]),
      .in_phase   (mixed_in_phase[slot]),
      .quadrature (mixed_quadrature[slot])
    );
  end

  chan_integrator #(
    .IN_WIDTH (14)
  ) u_first_in_phase (
    .clk      (smp_clk),
    .rst_n    (rst_n),
    .in_even  (mixed_in_phase[0]),
    .in_odd   (mixed_in_phase[1]),
    .out_even (integrator_in_phase[0][0]),
    .out_odd  (integrator_in_phase[0][1])
  );

  chan_integrator #(
    .IN_WIDTH (14)
  ) u_first_quadrature (
    .clk      (smp_clk),
    .rst_n    (rst_n),
    .in_even  (mixed_quadrature[0]),
    .in_odd   (mixed_quadrature[1]),
    .out_even (integrator_quadrature[0][0]),
    .out_odd  (integrator_quadrature[0][1])
  );

  for (genvar stage = 1; stage < 4; stage++) begin : g_integrator
    chan_integrator u_in_phase (
      .clk      (smp_clk),
      .rst_n    (rst_n),
      .in_even  (integrator_in_phase[stage-1][0]),
      .in_odd   (integrator_in_phase[stage-1][1]),
      .out_even (integrator_in_phase[stage][0]),
      .out_odd  (integrator_in_phase[stage][1])
    );

    chan_integrator u_quadrature (
      .clk      (smp_clk),
      .rst_n    (rst_n),
      .in_even  (integrator_quadrature[stage-1][0]),
      .in_odd   (integrator_quadrature[stage-1][1]),
      .out_even (integrator_quadrature[stage][0]),
      .out_odd  (integrator_quadrature[stage][1])
    );
  end

  chan_decimator #(
    .HB_TAPS           (HB_TAPS),
    .INTEGRATOR_OUTPUT (IntegratorOutput)
  ) u_decimator (
    .clk              (smp_clk),
    .rst_n            (rst_n),
    .live             (live_line[IntegratorOutput]),
    .decim            (decim),
    .trigger          (trigger),
    .trigger_odd      (trigger_odd),
    .take_odd         (take_odd),
    .sample_valid     (decimated_valid),
    .sample_index_odd (decimated_index_odd),
    .sample_mark      (decimated_mark)
  );

  chan_comb u_comb (
    .clk              (smp_clk),
    .rst_n            (rst_n),
    .shift            (cic_shift),
    .in_phase_even    (integrator_in_phase[3][0]),
    .in_phase_odd     (integrator_in_phase[3][1]),
    .quadrature_even  (integrator_quadrature[3][0]),
    .quadrature_odd   (integrator_quadrature[3][1]),
    .take_odd         (take_odd),
    .sample_valid     (decimated_valid),
    .sample_index_odd (decimated_index_odd),
    .sample_mark      (decimated_mark),
    .out_in_phase     (filter_in_phase),
    .out_quadrature   (filter_quadrature),
    .out_valid        (filter_valid),
    .out_index_odd    (filter_index_odd),
    .out_mark         (filter_mark)
  );

  chan_halfband #(
    .HB_TAPS (HB_TAPS)
  ) u_halfband (
    .clk            (smp_clk),
    .rst_n          (rst_n),
    .in_phase       (filter_in_phase),
    .quadrature     (filter_quadrature),
    .in_valid       (filter_valid),
    .in_index_odd   (filter_index_odd),
    .in_mark        (filter_mark),
    .out_in_phase   (halfband_in_phase),
    .out_quadrature (halfband_quadrature),
    .out_valid      (halfband_valid),
    .out_mark       (halfband_mark)
  );

  chan_packer u_packer (
    .clk          (smp_clk),
    .rst_n        (rst_n),
    .in_phase     (halfband_in_phase),
    .quadrature   (halfband_quadrature),
    .in_valid     (halfband_valid),
    .in_mark      (halfband_mark),
    .pattern      (pattern),
    .chan_id      (chan_id_sample),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_mark     (out_mark),
    .out_mark_pos (out_mark_pos)
  );

endmodule
