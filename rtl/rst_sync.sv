module rst_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic synced;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta <= 1'b0;
            synced <= 1'b0;
        end else begin
            meta <= 1'b1;
            synced <= meta;
        end
    end

    // scan shift drives the reset straight from the pin
    assign rst_n = test_mode ? arst_n : synced;

endmodule
