module staging_register #(
    parameter logic [31:0] MASK = '1,
    parameter logic [31:0] RESET_VALUE = '0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        select,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] value
);

    for (genvar i = 0; i < 32; i++) begin : gen_bit
        if (MASK[i]) begin : gen_flop
            logic bit_q;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    bit_q <= RESET_VALUE[i];
                else if (select && write_strobe[i / 8])
                    bit_q <= write_data[i];
            end

            assign value[i] = bit_q;
        end else begin : gen_unused
            assign value[i] = 1'b0;
        end
    end

endmodule
