module rd_loop_gen (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,

    input  logic               start,
    input  logic               stop,
    input  logic [15:0]        start_index,
    input  logic [79:0]        bound,
    input  logic [79:0]        stride,
    input  logic [2:0]         release_level,

    output logic               running,
    output logic               index_valid,
    output logic signed [35:0] index,
    output logic               index_last,
    output logic               index_release,
    input  logic               index_take
);

    logic [15:0]        level_bound [5];
    logic [15:0]        level_stride [5];
    logic [2:0]         level_release;
    logic [15:0]        level_count [5];
    logic signed [35:0] level_sum [5];
    logic [4:0]         at_bound;

    // carry select above the stride's 16 bits, whose upper bits are all sign
    logic signed [35:0] step_sum [5];

    always_comb begin
        for (int l = 0; l < 5; l++) begin
            logic [16:0] low;
            logic [19:0] high;
            low = {1'b0, level_sum[l][15:0]} + {1'b0, level_stride[l]};
            high = level_sum[l][35:16];
            if (low[16] && !level_stride[l][15]) begin
                high = high + 20'd1;
            end else if (!low[16] && level_stride[l][15]) begin
                high = high - 20'd1;
            end
            step_sum[l] = {high, low[15:0]};
        end
    end

    // innermost level that still counts
    logic [4:0]         advance;
    logic [4:0]         wrap;
    logic               last;
    logic signed [35:0] next_sum;

    always_comb begin
        last = &at_bound;
        next_sum = '0;
        for (int l = 0; l < 5; l++) begin
            wrap[l] = 1'b1;
            for (int m = l; m < 5; m++) begin
                wrap[l] = wrap[l] & at_bound[m];
            end
            advance[l] = !at_bound[l];
            for (int m = l + 1; m < 5; m++) begin
                advance[l] = advance[l] & at_bound[m];
            end
            if (advance[l]) begin
                next_sum = next_sum | step_sum[l];
            end
        end
    end

    // release point: the counters of the release level and every level inside it at their bounds
    logic release_point;

    always_comb begin
        release_point = 1'b0;
        for (int l = 0; l < 5; l++) begin
            if (level_release == 3'(l)) begin
                release_point = wrap[l];
            end
        end
    end

    logic fire;
    logic step;
    logic program_clk;
    logic step_clk;

    assign fire = running && (!index_valid || index_take);
    assign step = fire && !stop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (stop || (fire && last)) begin
            running <= 1'b0;
        end
    end

    // program, held from start to start
    clk_gate u_program_gate (
        .clk         (clk),
        .enable      (start || !rst_n),
        .test_enable (test_mode),
        .gclk        (program_clk)
    );

    always_ff @(posedge program_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < 5; l++) begin
                level_bound[l] <= 16'd0;
                level_stride[l] <= 16'd0;
            end
            level_release <= 3'd0;
        end else begin
            for (int l = 0; l < 5; l++) begin
                level_bound[l] <= bound[16 * l +: 16];
                level_stride[l] <= stride[16 * l +: 16];
            end
            level_release <= release_level;
        end
    end

    // counters and partial sums, clocked only on a step
    clk_gate u_step_gate (
        .clk         (clk),
        .enable      (start || step || !rst_n),
        .test_enable (test_mode),
        .gclk        (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < 5; l++) begin
                level_count[l] <= 16'd0;
                level_sum[l] <= '0;
            end
            at_bound <= 5'd0;
        end else if (start) begin
            for (int l = 0; l < 5; l++) begin
                level_count[l] <= 16'd0;
                level_sum[l] <= 36'(signed'(start_index));
                at_bound[l] <= bound[16 * l +: 16] == 16'd0;
            end
        end else if (step) begin
            for (int l = 0; l < 5; l++) begin
                if (advance[l]) begin
                    level_count[l] <= level_count[l] + 16'd1;
                    level_sum[l] <= next_sum;
                    at_bound[l] <= level_count[l] + 16'd1 == level_bound[l];
                end else if (wrap[l] && !last) begin
                    level_count[l] <= 16'd0;
                    level_sum[l] <= next_sum;
                    at_bound[l] <= level_bound[l] == 16'd0;
                end
            end
        end
    end

    // generator output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
        end else if (start || stop) begin
            index_valid <= 1'b0;
        end else if (fire) begin
            index_valid <= 1'b1;
        end else if (index_take) begin
            index_valid <= 1'b0;
        end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
            index_last <= 1'b0;
            index_release <= 1'b0;
        end else if (step && !start) begin
            index <= level_sum[4];
            index_last <= last;
            index_release <= release_point;
        end
    end

endmodule
