module rd_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        test_mode,
    input  logic        wr_valid,
    input  logic [63:0] wr_data,
    input  logic        wr_last,
    input  logic        wr_start,
    input  logic        wr_drained,
    output logic [4:0]  wr_read_ptr,

    input  logic        rd_clk,
    input  logic        rd_clear_n,
    input  logic        rd_hold_n,
    output logic [63:0] rd_data,
    output logic        rd_valid,
    output logic        rd_last,
    input  logic        rd_ready
);

    logic [4:0] write_ptr;
    logic [4:0] write_gray;
    logic [4:0] read_ptr;
    logic [4:0] read_gray;
    logic [64:0] storage [16];

    localparam logic [4:0] PRIME_WORDS = 5'd4;

    // write pointer
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_ptr <= 5'd0;
        end else if (wr_valid) begin
            write_ptr <= write_ptr + 5'd1;
        end
    end

    // published write pointer
    // a program's first words are shown to the read side only once PRIME_WORDS of them are here, or
    // once its reads have all returned, so that a read delayed early in the program leaves no gap on
    // rd_valid; the pointer then steps one word per cycle, so the gray code changes one bit at a time
    logic [4:0] publish_ptr;
    logic       priming;
    logic       publish;

    assign publish = !priming && (publish_ptr != write_ptr || wr_valid);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            priming <= 1'b0;
        end else if (wr_start) begin
            priming <= 1'b1;
        end else if (write_ptr - publish_ptr >= PRIME_WORDS || (wr_drained && write_ptr != publish_ptr)) begin
            priming <= 1'b0;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            publish_ptr <= 5'd0;
            write_gray <= 5'd0;
        end else if (publish) begin
            publish_ptr <= publish_ptr + 5'd1;
            write_gray <= (publish_ptr + 5'd1) ^ ((publish_ptr + 5'd1) >> 1);
        end
    end

    // storage, one clock gate per entry
    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic entry_clk;
        logic [64:0] entry_q;

        clk_gate u_gate (
            .clk         (wr_clk),
            .enable      ((wr_valid && write_ptr[3:0] == 4'(e)) || !wr_rst_n),
            .test_enable (test_mode),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge wr_rst_n) begin
            if (!wr_rst_n) begin
                entry_q <= 65'd0;
            end else begin
                entry_q <= {wr_last, wr_data};
            end
        end

        assign storage[e] = entry_q;
    end

    // read pointer into the write domain
    logic [4:0] read_gray_synced;
    logic [4:0] read_ptr_decoded;

    for (genvar i = 0; i < 5; i++) begin : g_read_sync
        sync_2ff u_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (read_gray[i]),
            .q     (read_gray_synced[i])
        );
    end

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            read_ptr_decoded[i] = ^(read_gray_synced >> i);
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_read_ptr <= 5'd0;
        end else begin
            wr_read_ptr <= read_ptr_decoded;
        end
    end

    // write pointer into the read domain
    logic [4:0] write_gray_synced;

    for (genvar i = 0; i < 5; i++) begin : g_write_sync
        sync_2ff u_sync (
            .clk   (rd_clk),
            .rst_n (rd_clear_n),
            .d     (write_gray[i]),
            .q     (write_gray_synced[i])
        );
    end

    // output register
    // the entry is read across the clock boundary; it was written at least two rd_clk edges before
    // the synchronized write pointer shows it, so the path is bounded by a maximum delay, not timed
    // the read pointer is cleared only with the write side held, while a reset of the read side alone
    // first only empties the output register and stops the pops
    logic pop;

    assign pop = rd_hold_n && read_gray != write_gray_synced && (!rd_valid || rd_ready);

    always_ff @(posedge rd_clk or negedge rd_clear_n) begin
        if (!rd_clear_n) begin
            read_ptr <= 5'd0;
            read_gray <= 5'd0;
        end else if (pop) begin
            read_ptr <= read_ptr + 5'd1;
            read_gray <= (read_ptr + 5'd1) ^ ((read_ptr + 5'd1) >> 1);
        end
    end

    always_ff @(posedge rd_clk or negedge rd_hold_n) begin
        if (!rd_hold_n) begin
            rd_valid <= 1'b0;
            rd_data <= 64'd0;
            rd_last <= 1'b0;
        end else if (pop) begin
            rd_valid <= 1'b1;
            rd_data <= storage[read_ptr[3:0]][63:0];
            rd_last <= storage[read_ptr[3:0]][64];
        end else if (rd_ready) begin
            rd_valid <= 1'b0;
        end
    end

endmodule
