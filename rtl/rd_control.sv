module rd_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort_request,
    input  logic        discard_request,
    input  logic        path_in_reset,
    input  logic [2:0]  release_level,
    input  logic        map_error,
    input  logic        issued,
    input  logic        issued_last,
    input  logic [7:0]  issued_entry,
    input  logic        path_busy,
    input  logic [7:0]  dir_tail,
    input  logic        dir_busy,

    output logic        program_start,
    output logic        program_stop,
    output logic        release_valid,
    output logic [7:0]  release_entry,

    output logic        busy,
    output logic        done,
    output logic        error,
    output logic        abandoned,
    output logic        status_done,
    output logic        status_error,
    output logic        status_abandoned,
    output logic [15:0] words
);

    localparam logic [1:0] END_STOP = 2'd0;
    localparam logic [1:0] END_DONE = 2'd1;
    localparam logic [1:0] END_ERROR = 2'd2;
    localparam logic [1:0] END_ABANDON = 2'd3;

    logic       running;
    logic       draining;
    logic [1:0] end_kind;
    logic       releases;
    logic       read_any;
    logic [7:0] read_entry;
    logic       discard_pending;
    logic [7:0] discard_entry;
    logic       own_pending;
    logic       settled;
    logic       send_release;

    // a start is ignored while a program runs or drains, while a discard is still to be sent, or
    // while the fifo is in reset, and an abort or a discard in the same command wins
    assign program_start = start && !abort_request && !discard_request && !busy && !discard_pending
                        && !release_valid && !path_in_reset;
    assign program_stop = abort_request || discard_request || map_error;
    assign busy = running || draining;

    // the program's own release on an early stop, and a discard, wait until every read already
    // issued has left the banks, and the program ends once the directory has applied them
    assign send_release = !running && !path_busy && (discard_pending || own_pending);
    assign settled = draining && !path_busy && !discard_pending && !own_pending && !release_valid
                  && !dir_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            draining <= 1'b0;
            end_kind <= END_STOP;
            releases <= 1'b0;
            own_pending <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            abandoned <= 1'b0;
            status_done <= 1'b0;
            status_error <= 1'b0;
            status_abandoned <= 1'b0;
        end else begin
            done <= 1'b0;
            error <= 1'b0;
            abandoned <= 1'b0;

            if (program_start) begin
                running <= 1'b1;
                releases <= release_level <= 3'd4;
                status_done <= 1'b0;
                status_error <= 1'b0;
                status_abandoned <= 1'b0;
            end else if (running) begin
                // reads ahead of an error are still issued after the stop
                if (path_in_reset) begin
                    running <= 1'b0;
                    draining <= 1'b1;
                    end_kind <= END_ABANDON;
                    own_pending <= releases;
                end else if (abort_request || discard_request) begin
                    running <= 1'b0;
                    draining <= 1'b1;
                    end_kind <= END_STOP;
                    own_pending <= releases;
                end else if (map_error) begin
                    running <= 1'b0;
                    draining <= 1'b1;
                    end_kind <= END_ERROR;
                    own_pending <= releases;
                end else if (issued_last) begin
                    running <= 1'b0;
                    draining <= 1'b1;
                    end_kind <= END_DONE;
                end
            end else begin
                if (send_release) begin
                    own_pending <= 1'b0;
                end

                if (settled) begin
                    draining <= 1'b0;
                    done <= end_kind == END_DONE;
                    error <= end_kind == END_ERROR;
                    abandoned <= end_kind == END_ABANDON;
                    status_done <= end_kind == END_DONE;
                    status_error <= end_kind == END_ERROR;
                    status_abandoned <= end_kind == END_ABANDON;
                end
            end
        end
    end

    // highest entry read so far, as the last issued read carries it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_any <= 1'b0;
            read_entry <= 8'd0;
            words <= 16'd0;
        end else if (program_start) begin
            read_any <= 1'b0;
            words <= 16'd0;
        end else if (issued) begin
            read_any <= 1'b1;
            read_entry <= issued_entry;
            words <= words + 16'd1;
        end
    end

    // discard covers every entry held in its action cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_pending <= 1'b0;
            discard_entry <= 8'd0;
        end else if (discard_request) begin
            discard_pending <= 1'b1;
            discard_entry <= dir_tail - 8'd1;
        end else if (send_release) begin
            discard_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_entry <= 8'd0;
        end else begin
            release_valid <= send_release && (discard_pending || read_any);
            release_entry <= discard_pending ? discard_entry : read_entry;
        end
    end

endmodule
