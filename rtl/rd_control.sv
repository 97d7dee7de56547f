module rd_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        abort_request,
    input  logic        path_in_reset,
    input  logic        map_error,
    input  logic        issued,
    input  logic        issued_last,

    output logic        program_start,
    output logic        program_stop,

    output logic        busy,
    output logic        done,
    output logic        error,
    output logic        abandoned,
    output logic        status_done,
    output logic        status_error,
    output logic        status_abandoned,
    output logic [15:0] words
);

    // a start is ignored while a program runs or the fifo read side is in reset, and an abort in the
    // same command wins
    assign program_start = start && !abort_request && !busy && !path_in_reset;
    assign program_stop = abort_request || map_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            abandoned <= 1'b0;
            status_done <= 1'b0;
            status_error <= 1'b0;
            status_abandoned <= 1'b0;
            words <= 16'd0;
        end else begin
            done <= 1'b0;
            error <= 1'b0;
            abandoned <= 1'b0;

            if (program_start) begin
                busy <= 1'b1;
                status_done <= 1'b0;
                status_error <= 1'b0;
                status_abandoned <= 1'b0;
                words <= 16'd0;
            end else begin
                // reads ahead of an error are still issued after busy clears
                if (issued) begin
                    words <= words + 16'd1;
                end

                if (busy && path_in_reset) begin
                    busy <= 1'b0;
                    abandoned <= 1'b1;
                    status_abandoned <= 1'b1;
                end else if (busy && abort_request) begin
                    busy <= 1'b0;
                end else if (busy && map_error) begin
                    busy <= 1'b0;
                    error <= 1'b1;
                    status_error <= 1'b1;
                end else if (busy && issued_last) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    status_done <= 1'b1;
                end
            end
        end
    end

endmodule
