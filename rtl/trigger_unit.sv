module trigger_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [15:0] adc0_data,
    input  logic [15:0] adc1_data,
    input  logic        enable,
    input  logic        source,
    input  logic [1:0]  mode,
    input  logic [7:0]  level,
    input  logic [7:0]  hysteresis,
    input  logic [7:0]  window_low,
    input  logic [7:0]  window_high,
    input  logic [31:0] holdoff,
    input  logic        disarm,
    input  logic        force_event,
    input  logic        capture_ready,
    output logic        decided,
    output logic        trig_valid,
    output logic        trig_pos,
    output logic [47:0] trig_ts,
    output logic        armed,
    output logic [31:0] trig_count,
    output logic [31:0] refused_count
);

    localparam logic [1:0] MODE_RISE = 2'd0;
    localparam logic [1:0] MODE_FALL = 2'd1;
    localparam logic [1:0] MODE_ENTER = 2'd2;

    // source stream, earlier sample first
    logic [7:0] sample [2];

    assign sample[0] = source ? adc1_data[7:0] : adc0_data[7:0];
    assign sample[1] = source ? adc1_data[15:8] : adc0_data[15:8];

    // thresholds in 10-bit signed arithmetic
    logic signed [9:0] level_wide;
    logic signed [9:0] level_below;
    logic signed [9:0] level_above;
    logic signed [9:0] low_wide;
    logic signed [9:0] high_wide;

    assign level_wide = {{2{level[7]}}, level};
    assign level_below = level_wide - {2'b00, hysteresis};
    assign level_above = level_wide + {2'b00, hysteresis};
    assign low_wide = {{2{window_low[7]}}, window_low};
    assign high_wide = {{2{window_high[7]}}, window_high};

    // compare stage
    // every rule's comparisons are kept, so that each state bit runs by its own rule whatever the mode
    logic [1:0] low_next;
    logic [1:0] reach_next;
    logic [1:0] high_next;
    logic [1:0] fall_next;
    logic [1:0] inside_next;
    logic [1:0] low_q;
    logic [1:0] reach_q;
    logic [1:0] high_q;
    logic [1:0] fall_q;
    logic [1:0] inside_q;

    for (genvar i = 0; i < 2; i++) begin : gen_compare
        logic signed [9:0] x;

        assign x = {{2{sample[i][7]}}, sample[i]};
        assign low_next[i] = (x <= level_below);
        assign reach_next[i] = (x >= level_wide);
        assign high_next[i] = (x >= level_above);
        assign fall_next[i] = (x <= level_wide);
        assign inside_next[i] = (x >= low_wide) && (x <= high_wide);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q <= '0;
            reach_q <= '0;
            high_q <= '0;
            fall_q <= '0;
            inside_q <= '0;
        end else begin
            low_q <= low_next;
            reach_q <= reach_next;
            high_q <= high_next;
            fall_q <= fall_next;
            inside_q <= inside_next;
        end
    end

    // event stage
    // the enable and the mode follow each pair down the pipeline, so an apply takes effect from the
    // pair that the input register takes on its action edge
    logic       enable_event;
    logic [1:0] mode_event;
    logic       below_q;
    logic       above_q;
    logic       inside_last;
    logic       below_mid;
    logic       above_mid;
    logic       below_end;
    logic       above_end;
    logic [1:0] below_prev;
    logic [1:0] above_prev;
    logic [1:0] inside_prev;
    logic [1:0] event_next;
    logic [1:0] event_q;

    // a set and a clear that both hold (no hysteresis, a sample at the level) leave the bit set
    assign below_mid = low_q[0] || (!reach_q[0] && below_q);
    assign below_end = low_q[1] || (!reach_q[1] && below_mid);
    assign above_mid = high_q[0] || (!fall_q[0] && above_q);
    assign above_end = high_q[1] || (!fall_q[1] && above_mid);
    assign below_prev = {below_mid, below_q};
    assign above_prev = {above_mid, above_q};
    assign inside_prev = {inside_q[0], inside_last};

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            case (mode_event)
                MODE_RISE:  event_next[i] = below_prev[i] && reach_q[i];
                MODE_FALL:  event_next[i] = above_prev[i] && fall_q[i];
                MODE_ENTER: event_next[i] = !inside_prev[i] && inside_q[i];
                default:    event_next[i] = inside_prev[i] && !inside_q[i];
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_event <= 1'b0;
            mode_event <= MODE_RISE;
            below_q <= 1'b0;
            above_q <= 1'b0;
            inside_last <= 1'b0;
            event_q <= '0;
        end else begin
            enable_event <= enable;
            mode_event <= mode;
            below_q <= enable_event && below_end;
            above_q <= enable_event && above_end;
            inside_last <= enable_event && inside_q[1];
            event_q <= event_next & {2{enable_event}};
        end
    end

    // decision stage
    logic        allow_early;
    logic        allow_late;
    logic [31:0] holdoff_left;
    logic        hit_early;
    logic        hit_late;
    logic        decision;
    logic        position;
    logic        refused;
    logic        decision_q;
    logic        position_q;
    logic        refused_q;
    logic        holdoff_le1;
    logic        holdoff_le2;
    logic        holdoff_le3;
    logic [31:0] holdoff_late;
    logic [31:0] holdoff_early;
    logic        enable_decision;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable_decision <= 1'b0;
        else
            enable_decision <= enable_event;
    end

    // a forced event stands for the earlier sample of the pair judged in the command's cycle
    logic event_early;

    assign event_early = event_q[0] || force_event;
    assign hit_early = event_early && allow_early;
    assign hit_late = event_q[1] && allow_late;
    // armed in every cycle in which capture is ready, except the action cycle of an apply that
    // changes the channel set, whose pair is refused
    logic armed_now;

    assign armed_now = enable_decision && capture_ready && !disarm;
    assign decision = enable_decision && armed_now && (hit_early || hit_late);
    assign position = !hit_early;
    assign refused = enable_decision && !armed_now && (event_early || event_q[1]);

    assign holdoff_le1 = (holdoff <= 32'd1);
    assign holdoff_le2 = (holdoff <= 32'd2);
    assign holdoff_le3 = (holdoff <= 32'd3);
    assign holdoff_late = holdoff - 32'd1;
    assign holdoff_early = holdoff - 32'd2;

    // armed is a status view, a cycle behind the arming itself
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_q <= 1'b0;
            position_q <= 1'b0;
            refused_q <= 1'b0;
            armed <= 1'b0;
        end else begin
            decision_q <= decision;
            position_q <= position;
            refused_q <= refused;
            armed <= armed_now;
        end
    end

    // holdoff_left is the distance from the earlier sample of the pair in this stage to the end of
    // the holdoff, and the two allow flags say whether each sample of that pair has reached it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff_left <= '0;
            allow_early <= 1'b1;
            allow_late <= 1'b1;
        end else if (!enable_decision) begin
            holdoff_left <= '0;
            allow_early <= 1'b1;
            allow_late <= 1'b1;
        end else if (decision) begin
            if (position ? holdoff_le1 : holdoff_le2)
                holdoff_left <= '0;
            else
                holdoff_left <= position ? holdoff_late : holdoff_early;
            allow_early <= position ? holdoff_le1 : holdoff_le2;
            allow_late <= position ? holdoff_le2 : holdoff_le3;
        end else begin
            if (holdoff_left <= 32'd2)
                holdoff_left <= '0;
            else
                holdoff_left <= holdoff_left - 32'd2;
            allow_early <= (holdoff_left <= 32'd2);
            allow_late <= (holdoff_left <= 32'd3);
        end
    end

    // decision timestamp
    // this counter lags the input register's count by three pairs, so it names the pair whose
    // decision has just been registered
    logic [46:0] decision_pair;

    timestamp_counter #(
        .RESET_COUNT (47'h7FFF_FFFF_FFFC)
    ) u_decision_timestamp (
        .clk        (clk),
        .rst_n      (rst_n),
        .pair_count (decision_pair)
    );

    // partition and capture outputs
    assign decided = decision_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_valid <= 1'b0;
            trig_pos <= 1'b0;
        end else begin
            trig_valid <= decision_q;
            trig_pos <= position_q;
        end
    end

    // decision record and counts
    logic decision_clk;
    logic refused_clk;

    clk_gate u_decision_gate (
        .clk         (clk),
        .enable      (decision_q || !rst_n),
        .test_enable (test_mode),
        .gclk        (decision_clk)
    );

    clk_gate u_refused_gate (
        .clk         (clk),
        .enable      (refused_q || !rst_n),
        .test_enable (test_mode),
        .gclk        (refused_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_ts <= '0;
            trig_count <= '0;
        end else begin
            trig_ts <= {decision_pair, position_q};
            trig_count <= trig_count + 32'd1;
        end
    end

    always_ff @(posedge refused_clk or negedge rst_n) begin
        if (!rst_n)
            refused_count <= '0;
        else
            refused_count <= refused_count + 32'd1;
    end

endmodule
