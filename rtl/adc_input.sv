module adc_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] adc0_pins,
    input  logic [15:0] adc1_pins,
    output logic [15:0] adc0_data,
    output logic [15:0] adc1_data
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adc0_data <= '0;
            adc1_data <= '0;
        end else begin
            adc0_data <= adc0_pins;
            adc1_data <= adc1_pins;
        end
    end

endmodule
