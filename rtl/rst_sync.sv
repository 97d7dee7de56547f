module rst_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n,
    output logic run
);

    logic meta;
    logic synced;

    // the pin is sampled for assertion as well as release, so the domain's reset changes only
    // just after an edge of its own clock
    always_ff @(posedge clk) begin
        meta <= arst_n;
        synced <= meta;
    end

    // scan shift drives the reset straight from the pin
    assign rst_n = test_mode ? arst_n : synced;

    // the synchronized level as data, for logic that must ignore what the reset clears
    assign run = synced;

endmodule
