module axi_slave (
    input  logic        clk,
    input  logic        rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        write_enable,
    output logic [9:0]  write_index,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    input  logic        write_wait,
    input  logic        write_release,
    output logic [9:0]  read_index,
    input  logic [31:0] read_data
);

    typedef enum logic [2:0] {
        IDLE,
        WRITE_ACCEPT,
        WRITE_EXECUTE,
        WRITE_WAIT,
        WRITE_RESPONSE,
        READ_ACCEPT,
        READ_EXECUTE,
        READ_RESPONSE
    } state_t;

    state_t state;

    // every output comes from a flop and every input is registered before it is decoded, because
    // both sides of the port have 7.5 ns of external delay
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            write_index <= '0;
            write_data <= '0;
            write_strobe <= '0;
            read_index <= '0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (s_axi_awvalid && s_axi_wvalid) begin
                        state <= WRITE_ACCEPT;
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                    end else if (s_axi_arvalid) begin
                        state <= READ_ACCEPT;
                        s_axi_arready <= 1'b1;
                    end
                end
                WRITE_ACCEPT: begin
                    state <= WRITE_EXECUTE;
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    write_index <= s_axi_awaddr[11:2];
                    write_data <= s_axi_wdata;
                    write_strobe <= s_axi_wstrb;
                end
                WRITE_EXECUTE: begin
                    if (write_wait) begin
                        state <= WRITE_WAIT;
                    end else begin
                        state <= WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                    end
                end
                WRITE_WAIT: begin
                    if (write_release) begin
                        state <= WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        state <= IDLE;
                        s_axi_bvalid <= 1'b0;
                    end
                end
                READ_ACCEPT: begin
                    state <= READ_EXECUTE;
                    s_axi_arready <= 1'b0;
                    read_index <= s_axi_araddr[11:2];
                end
                READ_EXECUTE: begin
                    state <= READ_RESPONSE;
                    s_axi_rvalid <= 1'b1;
                    s_axi_rdata <= read_data;
                end
                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        state <= IDLE;
                        s_axi_rvalid <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign write_enable = (state == WRITE_EXECUTE);
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

endmodule
