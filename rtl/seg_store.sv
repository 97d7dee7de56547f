module seg_store (
    input  logic          smp_clk,
    input  logic          bank_clk,
    output logic          bank_clk_en,
    input  logic          smp_rst_n,
    input  logic          smp_run,
    input  logic          rd_clk,
    input  logic          rd_rst_n,
    input  logic          test_mode,

    input  logic [3:0]    ch_valid,
    input  logic [255:0]  ch_data,
    input  logic [3:0]    ch_mark,
    input  logic [3:0]    ch_mark_pos,

    input  logic [3:0]    cfg_chan_enable,
    input  logic [15:0]   cfg_bank_first,
    input  logic [15:0]   cfg_bank_count,
    input  logic [3:0]    cfg_slot_log2,
    input  logic [8:0]    cfg_pre_len,

    input  logic          trig_early,
    input  logic          trig_decision,
    input  logic [47:0]   trig_ts,
    input  logic [3:0]    chan_live,
    input  logic [3:0]    chan_live_next,

    output logic          capture_ready,
    output logic          ready_status,
    output logic          seg_closed,
    output logic [7:0]    ch_state,
    output logic [39:0]   ch_used,
    output logic [3:0]    ch_held_next,
    output logic [47:0]   ch_drop,
    output logic [5:0]    dir_head,
    output logic [6:0]    dir_count,

    input  logic          rd_start,
    input  logic          rd_abort,
    input  logic [15:0]   rd_start_index,
    input  logic [79:0]   rd_bound,
    input  logic [79:0]   rd_stride,
    input  logic [2:0]    rd_release_level,
    input  logic          rd_discard,
    output logic          rd_busy,
    output logic          rd_done,
    output logic          rd_error,
    output logic          rd_abandoned,
    output logic          rd_status_done,
    output logic          rd_status_error,
    output logic          rd_status_abandoned,
    output logic [15:0]   rd_words,

    input  logic          dir_win_req,
    input  logic [5:0]    dir_win_index,
    output logic          dir_win_ack,
    output logic [63:0]   dir_win_data,

    output logic          rd_in_reset,
    output logic          path_settled,

    output logic [63:0]   rd_data,
    output logic          rd_valid,
    output logic          rd_last,
    input  logic          rd_ready
);

    // readout path resets
    // the fifo's two sides are reset together in a sequence run from the sample side: hold the path
    // and ask the read side to clear its pointer, clear the write pointer once the read side has
    // answered, then let the read side go before the write side, so that neither side sees the
    // other's gray pointer step back while it runs; the sequence always runs to its end, however
    // short the reset pulse that started it
    logic rd_domain_rst_n;
    logic rd_reset_smp_n;
    logic rd_run_smp;
    logic hold_request;
    logic hold_seen;
    logic hold_ack;
    logic path_hold;
    logic write_clear;
    logic path_rst_n;
    logic fifo_write_rst_n;
    logic fifo_clear_n;
    logic fifo_hold_n;

    rst_sync u_rd_reset (
        .clk       (rd_clk),
        .arst_n    (rd_rst_n),
        .test_mode (test_mode),
        .rst_n     (rd_domain_rst_n),
        .run       ()
    );

    rst_sync u_rd_reset_smp (
        .clk       (smp_clk),
        .arst_n    (rd_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (rd_reset_smp_n),
        .run       (rd_run_smp)
    );

    sync_2ff u_hold_sync (
        .clk   (rd_clk),
        .rst_n (1'b1),
        .d     (hold_request),
        .q     (hold_seen)
    );

    sync_2ff u_ack_sync (
        .clk   (smp_clk),
        .rst_n (1'b1),
        .d     (hold_seen),
        .q     (hold_ack)
    );

    // run, hold, clear, drop
    // the sequence goes on while the sample domain is in reset, so that it ends soon after; the
    // request is set at once by that reset, and an answer still left from an earlier hold can then
    // only clear a write pointer that is already cleared, because the path stays held in between
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            hold_request <= 1'b1;
        end else if (!path_hold || (hold_request && write_clear)) begin
            hold_request <= !rd_reset_smp_n;
        end
    end

    // the sample reset sets hold_request asynchronously, so these unreset flops take that reset's own
    // synchronized level as data instead, which is there from the edge at which the reset enters
    logic hold_now;

    assign hold_now = hold_request || !smp_run;

    always_ff @(posedge smp_clk) begin
        if (hold_now) begin
            path_hold <= 1'b1;
            write_clear <= write_clear || hold_ack;
        end else if (!path_hold) begin
            path_hold <= !rd_reset_smp_n;
        end else if (!hold_ack) begin
            path_hold <= 1'b0;
            write_clear <= 1'b0;
        end
    end

    // scan shift takes every reset from its pin
    assign path_rst_n = smp_rst_n && (test_mode || !path_hold);
    assign fifo_write_rst_n = test_mode ? smp_rst_n : !write_clear;
    assign fifo_clear_n = test_mode ? rd_domain_rst_n : !hold_seen;
    assign fifo_hold_n = rd_domain_rst_n && (test_mode || !hold_seen);
    assign rd_in_reset = path_hold;
    assign path_settled = !path_hold || !rd_reset_smp_n;

    // what the readout path drives into running logic is ignored from the edge at which the readout
    // reset reaches the sample side, an edge before path_hold clears the path, so that the clear
    // reaches no flop outside it; the fifo's write side also ignores what the sample reset clears
    logic path_quiet;
    logic fifo_feed;

    assign path_quiet = path_hold || !rd_run_smp;
    assign fifo_feed = smp_run && !path_quiet;

    // capture controllers
    logic [3:0]   ring_ready;
    logic [3:0]   release_chan;
    logic [3:0]   wr_valid;
    logic [47:0]  wr_bank;
    logic [35:0]  wr_row;
    logic [255:0] wr_data;
    logic [3:0]   close_valid;
    logic [51:0]  close_start;
    logic [3:0]   close_mark_pos;
    logic [3:0]   close_ack;

    for (genvar k = 0; k < 4; k++) begin : g_capture
        capture_ctrl u_capture (
            .clk            (smp_clk),
            .rst_n          (smp_rst_n),
            .test_mode      (test_mode),
            .enable         (cfg_chan_enable[k]),
            .bank_first     (cfg_bank_first[4 * k +: 4]),
            .bank_count     (cfg_bank_count[4 * k +: 4]),
            .slot_log2      (cfg_slot_log2),
            .pre_len        (cfg_pre_len),
            .word_valid     (ch_valid[k]),
            .word_data      (ch_data[64 * k +: 64]),
            .word_mark      (ch_mark[k]),
            .word_mark_pos  (ch_mark_pos[k]),
            .release_slot   (release_chan[k]),
            .wr_valid       (wr_valid[k]),
            .wr_bank        (wr_bank[12 * k +: 12]),
            .wr_row         (wr_row[9 * k +: 9]),
            .wr_data        (wr_data[64 * k +: 64]),
            .close_valid    (close_valid[k]),
            .close_start    (close_start[13 * k +: 13]),
            .close_mark_pos (close_mark_pos[k]),
            .close_ack      (close_ack[k]),
            .ring_ready     (ring_ready[k]),
            .state          (ch_state[2 * k +: 2]),
            .used           (ch_used[10 * k +: 10]),
            .held_next      (ch_held_next[k]),
            .drop           (ch_drop[12 * k +: 12])
        );
    end

    // trigger bookkeeping
    // a decision is received by the channels whose reset is released while it stands on their
    // pins, a cycle after trig_early; readiness drops from the cycle after the decision, and only
    // if some channel will receive it
    logic [47:0] trigger_time;
    logic [3:0]  trigger_open;
    logic [3:0]  trigger_left;
    logic [3:0]  receivers;
    logic        in_flight;
    logic [2:0]  enabled_count;
    logic        dir_room;
    logic [7:0]  dir_tail_ptr;
    logic [7:0]  dir_first_ptr;

    assign receivers = chan_live & cfg_chan_enable;
    assign in_flight = (trig_early && chan_live_next != 4'd0) || (trig_decision && receivers != 4'd0);
    assign trigger_left = trigger_open & ~close_ack & cfg_chan_enable;
    assign enabled_count = 3'(cfg_chan_enable[0]) + 3'(cfg_chan_enable[1]) + 3'(cfg_chan_enable[2]) + 3'(cfg_chan_enable[3]);
    assign dir_room = (7'd64 - dir_count) >= {4'd0, enabled_count};

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            trigger_time <= 48'd0;
            trigger_open <= 4'd0;
            seg_closed <= 1'b0;
            ready_status <= 1'b0;
        end else begin
            if (trig_decision) begin
                trigger_time <= trig_ts;
                trigger_open <= receivers;
            end else begin
                trigger_open <= trigger_left;
            end
            seg_closed <= |(trigger_open & close_ack) && trigger_left == 4'd0;
            ready_status <= capture_ready;
        end
    end

    // the trigger rearms only after every segment of the last decision is in the directory
    assign capture_ready = &ring_ready && dir_room && (trigger_open & cfg_chan_enable) == 4'd0 && !in_flight;

    // directory
    logic        fetch_req;
    logic [5:0]  fetch_entry;
    logic        fetch_grant;
    logic        fetch_done;
    logic [12:0] fetch_start;
    logic        left_release;
    logic [7:0]  left_entry;
    logic        end_release;
    logic [7:0]  end_entry;
    logic        release_busy;
    logic        path_release;

    assign path_release = left_release && !path_quiet;

    dir_ctrl u_dir (
        .clk             (smp_clk),
        .rst_n           (smp_rst_n),
        .test_mode       (test_mode),
        .close_valid     (close_valid),
        .close_start     (close_start),
        .close_mark_pos  (close_mark_pos),
        .close_timestamp (trigger_time),
        .close_ack       (close_ack),
        .fetch_req       (fetch_req && !path_quiet),
        .fetch_entry     (fetch_entry),
        .fetch_grant     (fetch_grant),
        .fetch_done      (fetch_done),
        .fetch_start     (fetch_start),
        .win_req         (dir_win_req),
        .win_index       (dir_win_index),
        .win_ack         (dir_win_ack),
        .win_data        (dir_win_data),
        .release_valid   (path_release || end_release),
        .release_entry   (path_release ? left_entry : end_entry),
        .release_chan    (release_chan),
        .release_busy    (release_busy),
        .head            (dir_head),
        .first           (dir_first_ptr),
        .tail            (dir_tail_ptr),
        .count           (dir_count)
    );


    // readout program control
    logic map_busy;
    logic xbar_busy;
    logic program_start;
    logic program_stop;
    logic map_error;
    logic rd_grant;
    logic rd_req;
    logic [11:0] rd_req_bank;
    logic [8:0]  rd_req_row;
    logic [9:0]  rd_req_tag;

    rd_control u_control (
        .clk              (smp_clk),
        .rst_n            (smp_rst_n),
        .start            (rd_start),
        .abort_request    (rd_abort),
        .discard_request  (rd_discard),
        .path_in_reset    (path_hold),
        .release_level    (rd_release_level),
        .map_error        (map_error && !path_quiet),
        .issued           (rd_grant),
        .issued_last      (rd_grant && rd_req_tag[9]),
        .issued_entry     (rd_req_tag[7:0]),
        .path_busy        ((map_busy || xbar_busy) && !path_quiet),
        .dir_tail         (dir_tail_ptr),
        .dir_busy         (release_busy),
        .program_start    (program_start),
        .program_stop     (program_stop),
        .release_valid    (end_release),
        .release_entry    (end_entry),
        .busy             (rd_busy),
        .done             (rd_done),
        .error            (rd_error),
        .abandoned        (rd_abandoned),
        .status_done      (rd_status_done),
        .status_error     (rd_status_error),
        .status_abandoned (rd_status_abandoned),
        .words            (rd_words)
    );

    // loop generator and mapping
    logic               generator_running;
    logic               index_valid;
    logic signed [35:0] index;
    logic               index_last;
    logic               index_release;
    logic               index_take;
    logic [4:0]         fifo_read_ptr;

    rd_loop_gen u_generator (
        .clk           (smp_clk),
        .rst_n         (path_rst_n),
        .test_mode     (test_mode),
        .start         (program_start),
        .stop          (program_stop),
        .start_index   (rd_start_index),
        .bound         (rd_bound),
        .stride        (rd_stride),
        .release_level (rd_release_level),
        .running       (generator_running),
        .index_valid   (index_valid),
        .index         (index),
        .index_last    (index_last),
        .index_release (index_release),
        .index_take    (index_take)
    );

    rd_map u_map (
        .clk           (smp_clk),
        .rst_n         (path_rst_n),
        .start         (program_start),
        .stop          (program_stop),
        .slot_log2     (cfg_slot_log2),
        .first_entry   (dir_first_ptr),
        .tail          (dir_tail_ptr),
        .index_valid   (index_valid),
        .index         (index),
        .index_last    (index_last),
        .index_release (index_release),
        .index_take    (index_take),
        .fetch_req     (fetch_req),
        .fetch_entry   (fetch_entry),
        .fetch_grant   (fetch_grant),
        .fetch_done    (fetch_done),
        .fetch_start   (fetch_start),
        .rd_req        (rd_req),
        .rd_bank       (rd_req_bank),
        .rd_row        (rd_req_row),
        .rd_tag        (rd_req_tag),
        .rd_grant      (rd_grant),
        .fifo_read_ptr (fifo_read_ptr),
        .error         (map_error),
        .busy          (map_busy)
    );

    // crossbar and banks
    logic [11:0]  bank_enable;
    logic [11:0]  bank_write;
    logic [107:0] bank_addr;
    logic [767:0] bank_wdata;
    logic [767:0] bank_rdata;
    logic         ret_valid;
    logic         ret_last;
    logic [63:0]  ret_data;

    bank_xbar u_xbar (
        .clk         (smp_clk),
        .bank_clk    (bank_clk),
        .rst_n       (smp_rst_n),
        .path_rst_n  (path_rst_n),
        .wr_valid    (wr_valid),
        .wr_bank     (wr_bank),
        .wr_row      (wr_row),
        .wr_data     (wr_data),
        .rd_req      (rd_req && !path_quiet),
        .rd_bank     (rd_req_bank),
        .rd_row      (rd_req_row),
        .rd_last     (rd_req_tag[9]),
        .rd_release  (rd_req_tag[8]),
        .rd_entry    (rd_req_tag[7:0]),
        .rd_grant    (rd_grant),
        .bank_enable (bank_enable),
        .bank_write  (bank_write),
        .bank_addr   (bank_addr),
        .bank_wdata  (bank_wdata),
        .bank_rdata  (bank_rdata),
        .left_release (left_release),
        .left_entry  (left_entry),
        .ret_valid   (ret_valid),
        .ret_last    (ret_last),
        .ret_data    (ret_data),
        .busy        (xbar_busy)
    );

    for (genvar b = 0; b < 12; b++) begin : g_bank
        seg_bank u_bank (
            .clk    (bank_clk),
            .enable (bank_enable[b]),
            .write  (bank_write[b]),
            .addr   (bank_addr[9 * b +: 9]),
            .wdata  (bank_wdata[64 * b +: 64]),
            .rdata  (bank_rdata[64 * b +: 64])
        );
    end

    // readout fifo into rd_clk
    rd_fifo u_fifo (
        .wr_clk      (smp_clk),
        .wr_rst_n    (fifo_write_rst_n),
        .test_mode   (test_mode),
        .wr_valid    (ret_valid && fifo_feed),
        .wr_data     (ret_data),
        .wr_last     (ret_last),
        .wr_start    (program_start && fifo_feed),
        .wr_drained  (!(xbar_busy && fifo_feed)),
        .wr_read_ptr (fifo_read_ptr),
        .rd_clk      (rd_clk),
        .rd_clear_n  (fifo_clear_n),
        .rd_hold_n   (fifo_hold_n),
        .rd_data     (rd_data),
        .rd_valid    (rd_valid),
        .rd_last     (rd_last),
        .rd_ready    (rd_ready)
    );

    // bank clock request
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            bank_clk_en <= 1'b0;
        end else begin
            bank_clk_en <= |cfg_chan_enable || |ch_valid || |wr_valid || rd_start || rd_busy
                        || ((generator_running || map_busy || xbar_busy) && !path_quiet);
        end
    end

endmodule
