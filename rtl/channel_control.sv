module channel_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        enable,
    input  logic        enable_next,
    input  logic [30:0] pair_count,
    input  logic        out_valid,
    output logic        chan_clk,
    output logic        chan_rst_n,
    output logic        release_next,
    output logic        live_valid,
    output logic [31:0] start_sample
);

    logic enable_delayed;
    logic release_q;
    logic warm_q;
    logic live_q;

    // enable opens the gate at once and releases the reset two cycles later; disable stops the
    // outputs at once and asserts the reset a cycle later, with the gate's last edge, so that the
    // partition's clear reaches no top flop that still takes its outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_delayed <= 1'b0;
            release_q <= 1'b0;
            warm_q <= 1'b0;
            live_q <= 1'b0;
        end else begin
            enable_delayed <= enable;
            release_q <= release_next;
            warm_q <= enable_next && release_q;
            live_q <= enable_next && warm_q;
        end
    end

    clk_gate u_root_gate (
        .clk         (clk),
        .enable      (enable || enable_delayed),
        .test_enable (test_mode),
        .gclk        (chan_clk)
    );

    // scan shift needs the partition out of reset, so the pin reset bypasses the sequencing
    assign chan_rst_n = test_mode ? rst_n : release_q;
    assign release_next = enable && enable_delayed;

    assign live_valid = out_valid && live_q && release_q;

    // first local pair
    // the input register's content just after the release edge is the partition's pair 0
    logic start_clk;

    clk_gate u_start_gate (
        .clk         (clk),
        .enable      ((release_q && !warm_q && enable) || !rst_n),
        .test_enable (test_mode),
        .gclk        (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n)
            start_sample <= '0;
        else
            start_sample <= {pair_count, 1'b0};
    end

endmodule
