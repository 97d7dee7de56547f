module reset_control (
    input  logic smp_clk,
    input  logic smp_rst_n,
    input  logic axi_clk,
    input  logic axi_rst_n,
    input  logic test_mode,
    input  logic path_settled,
    output logic smp_reset_n,
    output logic axi_reset_n,
    output logic smp_run,
    output logic axi_run,
    output logic smp_in_reset
);

    logic smp_running;
    logic smp_running_axi;

    rst_sync u_smp_rst_sync (
        .clk       (smp_clk),
        .arst_n    (smp_rst_n),
        .test_mode (test_mode),
        .rst_n     (smp_reset_n),
        .run       (smp_run)
    );

    rst_sync u_axi_rst_sync (
        .clk       (axi_clk),
        .arst_n    (axi_rst_n),
        .test_mode (test_mode),
        .rst_n     (axi_reset_n),
        .run       (axi_run)
    );

    // the register side sees the sample reset through two flops, and sees it end only once the
    // readout fifo's reset sequence that it started is over, so that a readout start is not lost
    always_ff @(posedge smp_clk or negedge smp_reset_n) begin
        if (!smp_reset_n)
            smp_running <= 1'b0;
        else if (path_settled)
            smp_running <= 1'b1;
    end

    sync_2ff u_smp_running_sync (
        .clk   (axi_clk),
        .rst_n (axi_reset_n),
        .d     (smp_running),
        .q     (smp_running_axi)
    );

    assign smp_in_reset = !smp_running_axi;

endmodule
