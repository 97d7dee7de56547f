module rd_map (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               start,
    input  logic               stop,
    input  logic [3:0]         slot_log2,
    input  logic [7:0]         first_entry,
    input  logic [7:0]         tail,

    input  logic               index_valid,
    input  logic signed [35:0] index,
    input  logic               index_last,
    input  logic               index_release,
    output logic               index_take,

    output logic               fetch_req,
    output logic [5:0]         fetch_entry,
    input  logic               fetch_grant,
    input  logic               fetch_done,
    input  logic [12:0]        fetch_start,

    output logic               rd_req,
    output logic [11:0]        rd_bank,
    output logic [8:0]         rd_row,
    output logic [9:0]         rd_tag,
    input  logic               rd_grant,

    input  logic [4:0]         fifo_read_ptr,

    output logic               error,
    output logic               busy
);

    // program constants
    logic [3:0]  shift;
    logic [8:0]  offset_mask;
    logic [4:0]  high_mask;
    logic [7:0]  base_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 4'd9;
            offset_mask <= 9'h1ff;
            high_mask <= 5'd0;
            base_entry <= 8'd0;
        end else if (start) begin
            shift <= slot_log2;
            offset_mask <= 9'((10'd1 << slot_log2) - 10'd1);
            high_mask <= 5'(5'h1f << (slot_log2 - 4'd4));
            base_entry <= first_entry;
        end
    end

    // split index into entry and offset
    logic        index_error;
    logic [5:0]  index_entry;
    logic [8:0]  index_offset;

    always_comb begin
        index_error = index[35] || (|index[34:15]) || (|(index[14:10] & high_mask));
        index_entry = 6'(index[15:0] >> shift);
        index_offset = index[8:0] & offset_mask;
    end

    logic        a_valid;
    logic        a_error;
    logic [5:0]  a_entry;
    logic [8:0]  a_offset;
    logic        a_last;
    logic        a_release;

    // highest entry mapped to a read so far, and highest entry passed by a release point; an index
    // that goes back to a released entry is an error, checked as it enters the stage, where a
    // release point still in the stage has gone by the time the index is taken
    logic        mapped_any;
    logic [5:0]  mapped_high;
    logic [5:0]  read_high;
    logic        released_any;
    logic [5:0]  released_high;
    logic        passed_any;
    logic [5:0]  passed_high;
    logic        index_released;

    assign read_high = (mapped_any && mapped_high > a_entry) ? mapped_high : a_entry;
    assign passed_any = released_any || (a_valid && a_release);
    assign passed_high = (a_valid && a_release) ? read_high : released_high;
    assign index_released = passed_any && index_entry <= passed_high;

    // two cached entries
    logic        current_valid;
    logic [5:0]  current_entry;
    logic [8:0]  current_start;
    logic [11:0] current_bank;
    logic        next_valid;
    logic [5:0]  next_entry;
    logic [8:0]  next_start;
    logic [11:0] next_bank;

    logic        hit_current;
    logic        hit_next;
    logic        r_valid;
    logic        r_free;
    logic        a_go;
    logic        a_free;

    assign hit_current = current_valid && current_entry == a_entry;
    assign hit_next = next_valid && next_entry == a_entry;
    assign r_free = !r_valid || rd_grant;
    assign a_go = a_valid && !a_error && (hit_current || hit_next) && r_free;
    assign a_free = !a_valid || a_go;
    assign index_take = index_valid && a_free && !stop;
    assign error = a_valid && a_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_error <= 1'b0;
            a_entry <= 6'd0;
            a_offset <= 9'd0;
            a_last <= 1'b0;
            a_release <= 1'b0;
        end else if (start || stop || error) begin
            a_valid <= 1'b0;
        end else if (a_free) begin
            a_valid <= index_valid;
            if (index_valid) begin
                a_error <= index_error || index_released;
                a_entry <= index_entry;
                a_offset <= index_offset;
                a_last <= index_last;
                a_release <= index_release;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mapped_any <= 1'b0;
            mapped_high <= 6'd0;
            released_any <= 1'b0;
            released_high <= 6'd0;
        end else if (start) begin
            mapped_any <= 1'b0;
            released_any <= 1'b0;
        end else if (a_go) begin
            mapped_any <= 1'b1;
            mapped_high <= read_high;
            if (a_release) begin
                released_any <= 1'b1;
                released_high <= read_high;
            end
        end
    end

    // entry fetch: idle, waiting for the entry or the port, in flight
    localparam logic [1:0] FETCH_IDLE = 2'd0;
    localparam logic [1:0] FETCH_WAIT = 2'd1;
    localparam logic [1:0] FETCH_FLIGHT = 2'd2;

    logic [1:0]  fetch_state;
    logic [5:0]  fetch_want;
    logic        fetch_to_next;
    logic        fetch_discard;
    logic        demand;
    logic        prefetch;
    logic        available;
    logic [7:0]  closed_entries;

    assign demand = a_valid && !a_error && !hit_current && !hit_next;
    assign prefetch = current_valid && current_entry != 6'd63
                   && !(next_valid && next_entry == current_entry + 6'd1);
    assign closed_entries = tail - base_entry;
    assign available = {2'd0, fetch_want} < closed_entries;
    assign fetch_req = fetch_state == FETCH_WAIT && available;
    assign fetch_entry = 6'(base_entry + {2'd0, fetch_want});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_state <= FETCH_IDLE;
            fetch_want <= 6'd0;
            fetch_to_next <= 1'b0;
            fetch_discard <= 1'b0;
        end else begin
            case (fetch_state)
                FETCH_IDLE: begin
                    fetch_discard <= 1'b0;
                    if (start || stop) begin
                        fetch_state <= FETCH_IDLE;
                    end else if (demand) begin
                        fetch_state <= FETCH_WAIT;
                        fetch_want <= a_entry;
                        fetch_to_next <= 1'b0;
                    end else if (prefetch) begin
                        fetch_state <= FETCH_WAIT;
                        fetch_want <= current_entry + 6'd1;
                        fetch_to_next <= 1'b1;
                    end
                end
                FETCH_WAIT: begin
                    if (start || stop) begin
                        fetch_state <= FETCH_IDLE;
                    end else if (fetch_grant) begin
                        fetch_state <= FETCH_FLIGHT;
                    end else if (demand && a_entry != fetch_want) begin
                        // a prefetch still waiting for its entry gives way to a miss
                        fetch_want <= a_entry;
                        fetch_to_next <= 1'b0;
                    end
                end
                default: begin
                    if (start || stop) begin
                        fetch_discard <= 1'b1;
                    end
                    if (fetch_done) begin
                        fetch_state <= FETCH_IDLE;
                    end
                end
            endcase
        end
    end

    logic fill;

    assign fill = fetch_state == FETCH_FLIGHT && fetch_done && !fetch_discard && !start && !stop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_entry <= 6'd0;
            current_start <= 9'd0;
            current_bank <= 12'd0;
            next_valid <= 1'b0;
            next_entry <= 6'd0;
            next_start <= 9'd0;
            next_bank <= 12'd0;
        end else if (start || stop) begin
            current_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (a_go && !hit_current) begin
                current_valid <= 1'b1;
                current_entry <= next_entry;
                current_start <= next_start;
                current_bank <= next_bank;
                next_valid <= 1'b0;
            end
            if (fill && !fetch_to_next) begin
                current_valid <= 1'b1;
                current_entry <= fetch_want;
                current_start <= fetch_start[8:0];
                current_bank <= 12'd1 << fetch_start[12:9];
            end
            if (fill && fetch_to_next) begin
                next_valid <= 1'b1;
                next_entry <= fetch_want;
                next_start <= fetch_start[8:0];
                next_bank <= 12'd1 << fetch_start[12:9];
            end
        end
    end

    // bank address of the word
    logic [8:0]  current_row;
    logic [8:0]  next_row;

    assign current_row = (current_start & ~offset_mask) | ((current_start + a_offset) & offset_mask);
    assign next_row = (next_start & ~offset_mask) | ((next_start + a_offset) & offset_mask);

    // an index error stops the program behind the read already mapped, which is still issued, so
    // only a start or an abort drops it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
            rd_bank <= 12'd0;
            rd_row <= 9'd0;
            rd_tag <= 10'd0;
        end else if (start || (stop && !error)) begin
            r_valid <= 1'b0;
        end else if (r_free) begin
            r_valid <= a_go;
            if (a_go) begin
                rd_bank <= hit_current ? current_bank : next_bank;
                rd_row <= hit_current ? current_row : next_row;
                rd_tag <= {a_last, a_release, 8'(base_entry + {2'd0, read_high})};
            end
        end
    end

    // fifo credit, counting reads in flight
    logic [4:0] issue_ptr;
    logic [4:0] issue_next;
    logic [4:0] in_use;
    logic       credit;

    assign issue_next = issue_ptr + {4'd0, rd_grant};
    assign in_use = issue_next - fifo_read_ptr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_ptr <= 5'd0;
            credit <= 1'b0;
        end else begin
            issue_ptr <= issue_next;
            credit <= in_use < 5'd16;
        end
    end

    assign rd_req = r_valid && credit;
    assign busy = index_valid || a_valid || r_valid;

endmodule
