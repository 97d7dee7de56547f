module timestamp_counter #(
    parameter logic [46:0] RESET_COUNT = '1
) (
    input  logic        clk,
    input  logic        rst_n,
    output logic [46:0] pair_count
);

    logic [23:0] low;
    logic [22:0] high;
    logic        low_full;

    // the upper half steps on a flag registered one cycle ahead (low half all ones), which keeps the
    // 47-bit carry chain out of a single cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low <= RESET_COUNT[23:0];
            high <= RESET_COUNT[46:24];
            low_full <= (RESET_COUNT[23:0] == 24'hFFFFFF);
        end else begin
            low <= low + 24'd1;
            low_full <= (low == 24'hFFFFFE);
            if (low_full)
                high <= high + 23'd1;
        end
    end

    assign pair_count = {high, low};

endmodule
