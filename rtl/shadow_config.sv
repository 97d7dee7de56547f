module shadow_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         apply,
    input  logic         stage_live,

    input  logic [3:0]   stage_chan_enable,
    input  logic [3:0]   stage_slot_log2,
    input  logic [8:0]   stage_pre_len,
    input  logic         stage_trig_enable,
    input  logic         stage_trig_source,
    input  logic [1:0]   stage_trig_mode,
    input  logic [7:0]   stage_trig_level,
    input  logic [7:0]   stage_trig_hysteresis,
    input  logic [7:0]   stage_window_low,
    input  logic [7:0]   stage_window_high,
    input  logic [31:0]  stage_holdoff,
    input  logic [3:0]   stage_stream_sel,
    input  logic [3:0]   stage_pattern,
    input  logic [23:0]  stage_decim,
    input  logic [19:0]  stage_cic_shift,
    input  logic [127:0] stage_fcw,
    input  logic [15:0]  stage_bank_first,
    input  logic [15:0]  stage_bank_count,
    input  logic [3:0]   chan_held_next,

    output logic [3:0]   cfg_chan_enable,
    output logic [3:0]   cfg_slot_log2,
    output logic [8:0]   cfg_pre_len,
    output logic         cfg_trig_enable,
    output logic         cfg_trig_source,
    output logic [1:0]   cfg_trig_mode,
    output logic [7:0]   cfg_trig_level,
    output logic [7:0]   cfg_trig_hysteresis,
    output logic [7:0]   cfg_window_low,
    output logic [7:0]   cfg_window_high,
    output logic [31:0]  cfg_holdoff,
    output logic [3:0]   cfg_stream_sel,
    output logic [3:0]   cfg_pattern,
    output logic [23:0]  cfg_decim,
    output logic [19:0]  cfg_cic_shift,
    output logic [127:0] cfg_fcw,
    output logic [15:0]  cfg_bank_first,
    output logic [15:0]  cfg_bank_count,

    output logic [3:0]   chan_enable_next,
    output logic         apply_refused,
    output logic         chan_change,
    output logic         apply_error
);

    // refusal checks
    logic [3:0] range_moved;
    logic [3:0] range_changed;
    logic [3:0] range_outside;
    logic [3:0] count_zero;
    logic [3:0] newly_enabled;
    logic [4:0] range_end [4];
    logic [5:0] overlap;
    logic [5:0] enabled_overlap;
    logic [3:0] overlap_of;
    logic [3:0] needs_free;
    logic       slot_differs;
    logic       slot_changed;
    logic       slot_invalid;
    logic       pre_too_long;
    logic       refuse_static;
    logic       refuse_static_q;
    logic       refuse_held_q;
    logic       enable_differs_q;
    logic       refuse;
    logic       apply_accept;

    for (genvar k = 0; k < 4; k++) begin : gen_range
        logic [3:0] first;
        logic [3:0] count;

        assign first = stage_bank_first[4*k +: 4];
        assign count = stage_bank_count[4*k +: 4];
        assign range_end[k] = {1'b0, first} + {1'b0, count};
        assign range_changed[k] = (first != cfg_bank_first[4*k +: 4]) || (count != cfg_bank_count[4*k +: 4]);
        assign range_moved[k] = cfg_chan_enable[k] && stage_chan_enable[k] && range_changed[k];
        assign range_outside[k] = stage_chan_enable[k] && (range_end[k] > 5'd12);
        assign count_zero[k] = stage_chan_enable[k] && (count == 4'd0);
        assign newly_enabled[k] = stage_chan_enable[k] && !cfg_chan_enable[k];
    end

    // staged ranges that overlap, pair by pair
    for (genvar p = 0; p < 6; p++) begin : gen_overlap
        localparam int A = (p < 3) ? 0 : (p < 5) ? 1 : 2;
        localparam int B = (p < 3) ? p + 1 : (p < 5) ? p - 1 : 3;

        assign overlap[p] = ({1'b0, stage_bank_first[4*A +: 4]} < range_end[B])
            && ({1'b0, stage_bank_first[4*B +: 4]} < range_end[A]);
        assign enabled_overlap[p] = overlap[p] && stage_chan_enable[A] && stage_chan_enable[B];
    end

    // a channel whose staged range overlaps that of another channel enabled after the apply
    assign overlap_of[0] = (overlap[0] && stage_chan_enable[1]) || (overlap[1] && stage_chan_enable[2])
        || (overlap[2] && stage_chan_enable[3]);
    assign overlap_of[1] = (overlap[0] && stage_chan_enable[0]) || (overlap[3] && stage_chan_enable[2])
        || (overlap[4] && stage_chan_enable[3]);
    assign overlap_of[2] = (overlap[1] && stage_chan_enable[0]) || (overlap[3] && stage_chan_enable[1])
        || (overlap[5] && stage_chan_enable[3]);
    assign overlap_of[3] = (overlap[2] && stage_chan_enable[0]) || (overlap[4] && stage_chan_enable[1])
        || (overlap[5] && stage_chan_enable[2]);

    assign slot_differs = (stage_slot_log2 != cfg_slot_log2) || (stage_pre_len != cfg_pre_len);
    assign slot_changed = (|cfg_chan_enable) && slot_differs;
    assign slot_invalid = (stage_slot_log2 < 4'd4) || (stage_slot_log2 > 4'd9);
    assign pre_too_long = (({7'd0, stage_pre_len} >> stage_slot_log2) != 16'd0);
    assign refuse_static = (|range_moved) || (|range_outside) || (|count_zero) || (|enabled_overlap)
        || slot_changed || slot_invalid || pre_too_long;

    // what a channel that still holds segments refuses: a change of its range, its enable, a range
    // of another enabled channel over its own, or a change of slot size or pre-trigger length
    assign needs_free = range_changed | newly_enabled | overlap_of | {4{slot_differs}};

    // staging changes only on axi_clk edges and the shadow only on an apply, both at least one
    // sample cycle before the apply acts, so the verdicts are registered a cycle early; whether a
    // channel holds segments can change in any cycle, so that verdict is registered from the
    // capture controllers' next used count, which keeps it exact and off the trigger's decision;
    // the verdicts hold while the staging registers' reset clears them, since no apply acts then
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refuse_static_q <= 1'b0;
            refuse_held_q <= 1'b0;
            enable_differs_q <= 1'b0;
        end else if (stage_live) begin
            refuse_static_q <= refuse_static;
            refuse_held_q <= |(chan_held_next & needs_free);
            enable_differs_q <= stage_chan_enable != cfg_chan_enable;
        end
    end

    assign refuse = refuse_static_q || refuse_held_q;
    assign apply_accept = apply && !refuse;
    assign apply_refused = apply && refuse;
    assign chan_enable_next = apply_accept ? stage_chan_enable : cfg_chan_enable;
    assign chan_change = apply_accept && enable_differs_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            apply_error <= 1'b0;
        else if (apply)
            apply_error <= refuse;
    end

    // shadow copy
    logic shadow_clk;

    clk_gate u_shadow_gate (
        .clk         (clk),
        .enable      (apply_accept || !rst_n),
        .test_enable (test_mode),
        .gclk        (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_chan_enable <= '0;
            cfg_slot_log2 <= 4'd9;
            cfg_pre_len <= '0;
            cfg_trig_enable <= 1'b0;
            cfg_trig_source <= 1'b0;
            cfg_trig_mode <= '0;
            cfg_trig_level <= '0;
            cfg_trig_hysteresis <= '0;
            cfg_window_low <= '0;
            cfg_window_high <= '0;
            cfg_holdoff <= '0;
            cfg_stream_sel <= '0;
            cfg_pattern <= '0;
            cfg_decim <= {4{6'd3}};
            cfg_cic_shift <= '0;
            cfg_fcw <= '0;
            cfg_bank_first <= {4'd9, 4'd6, 4'd3, 4'd0};
            cfg_bank_count <= {4{4'd3}};
        end else begin
            cfg_chan_enable <= stage_chan_enable;
            cfg_slot_log2 <= stage_slot_log2;
            cfg_pre_len <= stage_pre_len;
            cfg_trig_enable <= stage_trig_enable;
            cfg_trig_source <= stage_trig_source;
            cfg_trig_mode <= stage_trig_mode;
            cfg_trig_level <= stage_trig_level;
            cfg_trig_hysteresis <= stage_trig_hysteresis;
            cfg_window_low <= stage_window_low;
            cfg_window_high <= stage_window_high;
            cfg_holdoff <= stage_holdoff;
            cfg_stream_sel <= stage_stream_sel;
            cfg_pattern <= stage_pattern;
            cfg_decim <= stage_decim;
            cfg_cic_shift <= stage_cic_shift;
            cfg_fcw <= stage_fcw;
            cfg_bank_first <= stage_bank_first;
            cfg_bank_count <= stage_bank_count;
        end
    end

endmodule
