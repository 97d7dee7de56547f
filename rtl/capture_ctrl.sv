module capture_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        enable,
    input  logic [3:0]  bank_first,
    input  logic [3:0]  bank_count,
    input  logic [3:0]  slot_log2,
    input  logic [8:0]  pre_len,

    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic        word_mark,
    input  logic        word_mark_pos,

    input  logic        release_slot,

    output logic        wr_valid,
    output logic [11:0] wr_bank,
    output logic [8:0]  wr_row,
    output logic [63:0] wr_data,

    output logic        close_valid,
    output logic [12:0] close_start,
    output logic        close_mark_pos,
    input  logic        close_ack,

    output logic        ring_ready,
    output logic [1:0]  state,
    output logic [9:0]  used,
    output logic        held_next,
    output logic [11:0] drop
);

    localparam logic [1:0] RING = 2'd0;
    localparam logic [1:0] POST = 2'd1;
    localparam logic [1:0] WAIT = 2'd2;

    logic        active;

    logic [12:0] slot_base;
    logic [11:0] slot_bank;
    logic [8:0]  offset;
    logic [9:0]  fill;
    logic [8:0]  remaining;
    logic [8:0]  mark_offset;
    logic [9:0]  slot_last;
    logic [9:0]  slot_size;
    logic [8:0]  slot_mask;
    logic [8:0]  post_len;
    logic [13:0] region_end;
    logic        mark_pos_held;

    // the channel's clock runs while it is enabled, until its last write and close have left, and for
    // each release of one of its slots
    logic channel_clk;

    clk_gate u_gate (
        .clk         (clk),
        .enable      (enable || active || wr_valid || close_valid || release_slot || !rst_n),
        .test_enable (test_mode),
        .gclk        (channel_clk)
    );

    // slot geometry
    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_size <= 10'd512;
            slot_mask <= 9'h1ff;
            slot_last <= 10'd2;
            post_len <= 9'd0;
            region_end <= 14'd0;
        end else begin
            slot_size <= 10'd1 << slot_log2;
            slot_mask <= 9'((10'd1 << slot_log2) - 10'd1);
            slot_last <= 10'({6'd0, bank_count} << (4'd9 - slot_log2)) - 10'd1;
            post_len <= 9'(slot_size - {1'b0, pre_len} - 10'd1);
            region_end <= {5'({1'b0, bank_first} + {1'b0, bank_count}), 9'd0};
        end
    end

    logic        take;
    logic        write_word;
    logic        closing;
    logic        in_ring;
    logic        in_post;
    logic [8:0]  next_offset;
    logic [13:0] next_base;
    logic        release_ok;

    assign take = active && word_valid;
    assign in_ring = state == RING;
    assign in_post = state == POST;
    assign write_word = take && (in_ring || in_post);
    assign closing = write_word && ((in_ring && word_mark && post_len == 9'd0) || (in_post && remaining == 9'd1));
    assign next_offset = (offset + 9'd1) & slot_mask;
    assign next_base = {1'b0, slot_base} + {4'd0, slot_size};
    assign release_ok = release_slot && (used != 10'd0 || closing);

    // ring, post and wait sequencing
    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            state <= RING;
            slot_base <= 13'd0;
            slot_bank <= 12'd0;
            offset <= 9'd0;
            fill <= 10'd0;
            remaining <= 9'd0;
            mark_offset <= 9'd0;
        end else if (!enable || !active) begin
            active <= enable;
            state <= RING;
            slot_base <= {bank_first, 9'd0};
            slot_bank <= 12'd1 << bank_first;
            offset <= 9'd0;
            fill <= 10'd0;
            remaining <= 9'd0;
            mark_offset <= 9'd0;
        end else begin
            if (write_word) begin
                offset <= next_offset;
                if (fill != slot_size) begin
                    fill <= fill + 10'd1;
                end
            end

            if (write_word && in_ring && word_mark) begin
                mark_offset <= offset;
                remaining <= post_len;
                if (post_len != 9'd0) begin
                    state <= POST;
                end
            end else if (write_word && in_post) begin
                remaining <= remaining - 9'd1;
            end

            if (closing) begin
                offset <= 9'd0;
                fill <= 10'd0;
                if (next_base == region_end) begin
                    slot_base <= {bank_first, 9'd0};
                    slot_bank <= 12'd1 << bank_first;
                end else begin
                    slot_base <= next_base[12:0];
                    slot_bank <= 12'd1 << next_base[12:9];
                end
                if (used == slot_last && !release_ok) begin
                    state <= WAIT;
                end else begin
                    state <= RING;
                end
            end else if (state == WAIT && release_ok) begin
                state <= RING;
                offset <= 9'd0;
                fill <= 10'd0;
            end
        end
    end

    // slots closed and not yet released
    // the count goes on while the channel is disabled, and an apply refuses to enable the channel
    // until it is 0, so a channel always starts with no slot used
    logic [9:0] used_next;

    always_comb begin
        used_next = used;
        if (closing && !release_ok) begin
            used_next = used + 10'd1;
        end else if (release_ok && !closing) begin
            used_next = used - 10'd1;
        end
    end

    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= 10'd0;
        end else begin
            used <= used_next;
        end
    end

    // whether the channel will hold segments in the next cycle, for the apply's refusal checks
    assign held_next = used_next != 10'd0;

    // write port toward the banks
    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_bank <= 12'd0;
            wr_row <= 9'd0;
            wr_data <= 64'd0;
        end else begin
            wr_valid <= write_word;
            if (write_word) begin
                wr_bank <= slot_bank;
                wr_row <= slot_base[8:0] | offset;
                wr_data <= word_data;
            end
        end
    end

    // directory entry of the closed segment
    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_start <= 13'd0;
            close_mark_pos <= 1'b0;
        end else if (closing) begin
            close_valid <= 1'b1;
            close_start <= slot_base | {4'd0, ((in_ring ? offset : mark_offset) - pre_len) & slot_mask};
            close_mark_pos <= in_ring ? word_mark_pos : mark_pos_held;
        end else if (close_ack) begin
            close_valid <= 1'b0;
        end
    end

    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_pos_held <= 1'b0;
        end else if (write_word && in_ring && word_mark) begin
            mark_pos_held <= word_mark_pos;
        end
    end

    // dropped words, counted from the channel's start
    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop <= 12'd0;
        end else if (enable && !active) begin
            drop <= 12'd0;
        end else if (take && state == WAIT && drop != 12'hfff) begin
            drop <= drop + 12'd1;
        end
    end

    // a channel that is enabled but not yet started stands in RING with fill 0
    assign ring_ready = !enable || (in_ring && fill >= {1'b0, pre_len});

endmodule
