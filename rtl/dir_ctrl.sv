module dir_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic [3:0]  close_valid,
    input  logic [51:0] close_start,
    input  logic [3:0]  close_mark_pos,
    input  logic [47:0] close_timestamp,
    output logic [3:0]  close_ack,

    input  logic        fetch_req,
    input  logic [5:0]  fetch_entry,
    output logic        fetch_grant,
    output logic        fetch_done,
    output logic [12:0] fetch_start,

    input  logic        win_req,
    input  logic [5:0]  win_index,
    output logic        win_ack,
    output logic [63:0] win_data,

    input  logic        release_valid,
    input  logic [7:0]  release_entry,
    output logic [3:0]  release_chan,
    output logic        release_busy,

    output logic [5:0]  head,
    output logic [7:0]  first,
    output logic [7:0]  tail,
    output logic [6:0]  count
);

    logic        ram_enable;
    logic        ram_write;
    logic [5:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;
    logic [63:0] ram_rdata_q;

    // close selection
    // a waiting close goes ahead of every close that came after it, and closes of one cycle go in
    // channel order; older[i][j] says that channel i's close came before channel j's
    logic [3:0]  close_pick;
    logic        write_now;
    logic [1:0]  write_chan;
    logic [12:0] write_start;
    logic        write_mark_pos;
    logic [3:0]  waiting;
    logic [3:0]  arrive;
    logic [3:0]  older [4];
    logic [3:0]  ahead [4];
    logic [3:0]  blocked;

    assign arrive = close_valid & ~waiting;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i == j)
                    ahead[i][j] = 1'b0;
                else if (arrive[j])
                    ahead[i][j] = close_valid[i] && !arrive[i];
                else if (arrive[i])
                    ahead[i][j] = 1'b0;
                else
                    ahead[i][j] = older[i][j];
            end
        end
    end

    always_comb begin
        close_pick = 4'd0;
        write_chan = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            blocked[k] = 1'b0;
            for (int i = 0; i < 4; i++) begin
                if (i != k && close_valid[i] && (ahead[i][k] || (i < k && !ahead[k][i])))
                    blocked[k] = 1'b1;
            end
            if (close_valid[k] && !blocked[k]) begin
                close_pick = 4'd1 << k;
                write_chan = 2'(k);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 4'd0;
            for (int i = 0; i < 4; i++)
                older[i] <= 4'd0;
        end else begin
            waiting <= close_valid & ~close_ack;
            for (int i = 0; i < 4; i++)
                older[i] <= ahead[i];
        end
    end

    assign write_now = |close_valid && count != 7'd64;
    assign write_start = close_start[13 * write_chan +: 13];
    assign write_mark_pos = close_mark_pos[write_chan];
    assign close_ack = write_now ? close_pick : 4'd0;

    // port order: close write, readout fetch, window read
    logic win_pending;
    logic [5:0] win_entry;
    logic win_grant;

    assign fetch_grant = fetch_req && !write_now;
    assign win_grant = win_pending && !write_now && !fetch_req;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_pending <= 1'b0;
            win_entry <= 6'd0;
        end else if (win_req) begin
            win_pending <= 1'b1;
            win_entry <= win_index;
        end else if (win_grant) begin
            win_pending <= 1'b0;
        end
    end

    // macro input flops
    logic write_clk;

    clk_gate u_write_gate (
        .clk         (clk),
        .enable      (write_now || !rst_n),
        .test_enable (test_mode),
        .gclk        (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_wdata <= 64'd0;
        end else begin
            ram_wdata <= {close_timestamp, write_mark_pos, write_chan, write_start};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_addr <= 6'd0;
        end else begin
            ram_enable <= write_now || fetch_grant || win_grant;
            ram_write <= write_now;
            if (write_now) begin
                ram_addr <= tail[5:0];
            end else if (fetch_grant) begin
                ram_addr <= fetch_entry;
            end else if (win_grant) begin
                ram_addr <= win_entry;
            end
        end
    end

    dir_ram u_ram (
        .clk    (clk),
        .enable (ram_enable),
        .write  (ram_write),
        .addr   (ram_addr),
        .wdata  (ram_wdata),
        .rdata  (ram_rdata)
    );

    // read tags: issued, read, captured
    logic [1:0] fetch_tag;
    logic [2:0] win_tag;

    // read data straight from the macro pins, clocked only after a read
    logic read_clk;

    clk_gate u_read_gate (
        .clk         (clk),
        .enable      (fetch_tag[1] || win_tag[1] || !rst_n),
        .test_enable (test_mode),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_rdata_q <= 64'd0;
        end else begin
            ram_rdata_q <= ram_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_tag <= 2'd0;
            win_tag <= 3'd0;
            fetch_done <= 1'b0;
            win_ack <= 1'b0;
        end else begin
            fetch_tag <= {fetch_tag[0], fetch_grant};
            win_tag <= {win_tag[1:0], win_grant};
            fetch_done <= fetch_tag[1];
            win_ack <= win_tag[2];
        end
    end

    assign fetch_start = ram_rdata_q[12:0];

    // window data behind its own gate
    logic win_clk;

    clk_gate u_win_gate (
        .clk         (clk),
        .enable      (win_tag[2] || !rst_n),
        .test_enable (test_mode),
        .gclk        (win_clk)
    );

    always_ff @(posedge win_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_data <= 64'd0;
        end else begin
            win_data <= ram_rdata_q;
        end
    end

    // ring pointers and the channel of every entry
    logic [1:0] entry_chan [64];
    logic [7:0] head_ptr;
    logic [7:0] release_target;
    logic [7:0] release_next;
    logic [7:0] release_gap;
    logic       releasing;

    assign release_next = release_entry + 8'd1;
    assign release_gap = release_next - release_target;
    assign releasing = head_ptr != release_target;
    assign count = 7'(tail - head_ptr);
    assign release_busy = releasing || release_chan != 4'd0;
    assign head = head_ptr[5:0];
    // a program counts entries from the release target, so releases still being applied one
    // entry per cycle are not read again as its first entries
    assign first = release_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_ptr <= 8'd0;
            tail <= 8'd0;
            release_target <= 8'd0;
            release_chan <= 4'd0;
        end else begin
            if (write_now) begin
                tail <= tail + 8'd1;
            end

            if (release_valid && release_gap != 8'd0 && !release_gap[7]) begin
                release_target <= release_next;
            end

            release_chan <= 4'd0;
            if (releasing) begin
                head_ptr <= head_ptr + 8'd1;
                release_chan <= 4'd1 << entry_chan[head_ptr[5:0]];
            end
        end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < 64; e++) begin
                entry_chan[e] <= 2'd0;
            end
        end else begin
            entry_chan[tail[5:0]] <= write_chan;
        end
    end

endmodule
