module bank_xbar (
    input  logic                   clk,
    input  logic                   bank_clk,
    input  logic                   rst_n,
    input  logic                   path_rst_n,

    input  logic [3:0]             wr_valid,
    input  logic [47:0]            wr_bank,
    input  logic [35:0]            wr_row,
    input  logic [255:0]           wr_data,

    input  logic                   rd_req,
    input  logic [11:0]            rd_bank,
    input  logic [8:0]             rd_row,
    input  logic                   rd_last,
    input  logic                   rd_release,
    input  logic [7:0]             rd_entry,
    output logic                   rd_grant,

    output logic [11:0]            bank_enable,
    output logic [11:0]            bank_write,
    output logic [107:0]           bank_addr,
    output logic [767:0]           bank_wdata,
    input  logic [767:0]           bank_rdata,

    output logic                   left_release,
    output logic [7:0]             left_entry,
    output logic                   ret_valid,
    output logic                   ret_last,
    output logic [63:0]            ret_data,
    output logic                   busy
);

    // capture writes per bank
    logic [11:0] write_hit;
    logic [8:0]  write_row [12];
    logic [63:0] write_data [12];

    always_comb begin
        for (int b = 0; b < 12; b++) begin
            write_hit[b] = 1'b0;
            write_row[b] = 9'd0;
            write_data[b] = 64'd0;
            for (int k = 0; k < 4; k++) begin
                if (wr_valid[k] && wr_bank[12 * k + b]) begin
                    write_hit[b] = 1'b1;
                end
                write_row[b] = write_row[b] | ({9{wr_valid[k] && wr_bank[12 * k + b]}} & wr_row[9 * k +: 9]);
                write_data[b] = write_data[b] | ({64{wr_valid[k] && wr_bank[12 * k + b]}} & wr_data[64 * k +: 64]);
            end
        end
    end

    // a read waits while its bank takes a capture write
    assign rd_grant = rd_req && !(|(rd_bank & write_hit));

    // bank interface flops
    for (genvar b = 0; b < 12; b++) begin : g_port
        logic read_hit;

        assign read_hit = rd_grant && rd_bank[b];

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_enable[b] <= 1'b0;
                bank_write[b] <= 1'b0;
                bank_addr[9 * b +: 9] <= 9'd0;
                bank_wdata[64 * b +: 64] <= 64'd0;
            end else begin
                bank_enable[b] <= write_hit[b] || read_hit;
                bank_write[b] <= write_hit[b];
                if (write_hit[b]) begin
                    bank_addr[9 * b +: 9] <= write_row[b];
                    bank_wdata[64 * b +: 64] <= write_data[b];
                end else if (read_hit) begin
                    bank_addr[9 * b +: 9] <= rd_row;
                end
            end
        end
    end

    // read tracking: interface, macro, pins, column, return
    logic [3:0]           stage_valid;
    logic [11:0]          select_if;
    logic [11:0]          select_macro;
    logic [11:0]          select_pins;
    logic [9:0]           tag_if;
    logic [9:0]           tag_macro;
    logic [9:0]           tag_pins;
    logic                 last_column;

    always_ff @(posedge clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            stage_valid <= 4'd0;
            select_if <= 12'd0;
            select_macro <= 12'd0;
            select_pins <= 12'd0;
            tag_if <= 10'd0;
            tag_macro <= 10'd0;
            tag_pins <= 10'd0;
            last_column <= 1'b0;
            ret_valid <= 1'b0;
            ret_last <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], rd_grant};
            select_if <= rd_grant ? rd_bank : 12'd0;
            select_macro <= select_if;
            select_pins <= select_macro;
            tag_if <= {rd_last, rd_release, rd_entry};
            tag_macro <= tag_if;
            tag_pins <= tag_macro;
            last_column <= tag_pins[9];
            ret_valid <= stage_valid[3];
            ret_last <= last_column;
        end
    end

    assign left_release = stage_valid[2] && tag_pins[8];
    assign left_entry = tag_pins[7:0];
    assign busy = |stage_valid;

    // read data straight from the macro pins
    logic [63:0] pins [12];

    for (genvar b = 0; b < 12; b++) begin : g_pins
        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                pins[b] <= 64'd0;
            end else begin
                pins[b] <= bank_rdata[64 * b +: 64];
            end
        end
    end

    // column of three banks, then the return register, both cleared with the read tracking
    logic [63:0] column [4];

    for (genvar c = 0; c < 4; c++) begin : g_column
        always_ff @(posedge bank_clk or negedge path_rst_n) begin
            if (!path_rst_n) begin
                column[c] <= 64'd0;
            end else begin
                column[c] <= ({64{select_pins[3 * c]}} & pins[3 * c])
                           | ({64{select_pins[3 * c + 1]}} & pins[3 * c + 1])
                           | ({64{select_pins[3 * c + 2]}} & pins[3 * c + 2]);
            end
        end
    end

    always_ff @(posedge bank_clk or negedge path_rst_n) begin
        if (!path_rst_n) begin
            ret_data <= 64'd0;
        end else begin
            ret_data <= column[0] | column[1] | column[2] | column[3];
        end
    end

endmodule
