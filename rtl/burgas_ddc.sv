module burgas_ddc (
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic [15:0] adc0_data,
    input  logic [15:0] adc1_data,

    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic [63:0] rd_data,
    output logic        rd_valid,
    output logic        rd_last,
    input  logic        rd_ready,

    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,

    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // resets
    logic smp_reset_n;
    logic axi_reset_n;
    logic smp_run;
    logic axi_run;
    logic smp_in_reset;
    logic path_settled;

    reset_control u_reset_control (
        .smp_clk      (smp_clk),
        .smp_rst_n    (smp_rst_n),
        .axi_clk      (axi_clk),
        .axi_rst_n    (axi_rst_n),
        .test_mode    (test_mode),
        .path_settled (path_settled),
        .smp_reset_n  (smp_reset_n),
        .axi_reset_n  (axi_reset_n),
        .smp_run      (smp_run),
        .axi_run      (axi_run),
        .smp_in_reset (smp_in_reset)
    );

    // samples and timestamp
    logic [15:0] adc0_q;
    logic [15:0] adc1_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [46:0] pair_count;
    /* verilator lint_on UNUSEDSIGNAL */

    adc_input u_adc_input (
        .clk       (smp_clk),
        .rst_n     (smp_reset_n),
        .adc0_pins (adc0_data),
        .adc1_pins (adc1_data),
        .adc0_data (adc0_q),
        .adc1_data (adc1_q)
    );

    timestamp_counter u_timestamp (
        .clk        (smp_clk),
        .rst_n      (smp_reset_n),
        .pair_count (pair_count)
    );

    // register port
    logic        write_enable;
    logic [9:0]  write_index;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_wait;
    logic        write_release;
    logic [9:0]  read_index;
    logic [31:0] read_data;

    axi_slave u_axi_slave (
        .clk           (axi_clk),
        .rst_n         (axi_reset_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .write_enable  (write_enable),
        .write_index   (write_index),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .write_wait    (write_wait),
        .write_release (write_release),
        .read_index    (read_index),
        .read_data     (read_data)
    );

    // staging registers
    logic [5:0]   command_write;
    logic [5:0]   event_hold;
    logic [3:0]   stage_chan_enable;
    logic [3:0]   stage_slot_log2;
    logic [8:0]   stage_pre_len;
    logic         stage_trig_enable;
    logic         stage_trig_source;
    logic [1:0]   stage_trig_mode;
    logic [7:0]   stage_trig_level;
    logic [7:0]   stage_trig_hysteresis;
    logic [7:0]   stage_window_low;
    logic [7:0]   stage_window_high;
    logic [31:0]  stage_holdoff;
    logic [3:0]   stage_stream_sel;
    logic [3:0]   stage_pattern;
    logic [23:0]  stage_decim;
    logic [19:0]  stage_cic_shift;
    logic [127:0] stage_fcw;
    logic [15:0]  stage_bank_first;
    logic [15:0]  stage_bank_count;
    logic [15:0]  rd_start_index;
    logic [79:0]  rd_bound;
    logic [79:0]  rd_stride;
    logic [2:0]   rd_release_level;
    logic [5:0]   dir_win_index;

    logic         armed;
    logic         capture_ready;
    logic         ready_status;
    logic         apply_error;
    logic [31:0]  trig_count;
    logic [31:0]  refused_count;
    logic [47:0]  trig_ts;
    logic [127:0] chan_start;
    logic [7:0]   ch_state;
    logic [39:0]  ch_used;
    logic [39:0]  ch_used_shown;
    logic [3:0]   chan_held_next;
    logic [47:0]  ch_drop;
    logic [5:0]   dir_head;
    logic [6:0]   dir_count;
    logic         rd_busy;
    logic         rd_status_done;
    logic         rd_status_error;
    logic         rd_status_abandoned;
    logic [15:0]  rd_words;
    logic         rd_in_reset;
    logic [63:0]  dir_win_data;

    config_regs u_config_regs (
        .clk                   (axi_clk),
        .rst_n                 (axi_reset_n),
        .test_mode             (test_mode),
        .write_enable          (write_enable),
        .write_index           (write_index),
        .write_data            (write_data),
        .write_strobe          (write_strobe),
        .write_wait            (write_wait),
        .write_release         (write_release),
        .read_index            (read_index),
        .read_data             (read_data),
        .command_write         (command_write),
        .event_hold            (event_hold),
        .irq                   (irq),
        .smp_in_reset          (smp_in_reset),
        .smp_live              (smp_run),
        .armed                 (armed),
        .capture_ready         (ready_status),
        .apply_error           (apply_error),
        .trig_count            (trig_count),
        .refused_count         (refused_count),
        .trig_ts               (trig_ts),
        .chan_start            (chan_start),
        .ch_state              (ch_state),
        .ch_used               (ch_used_shown),
        .ch_drop               (ch_drop),
        .dir_head              (dir_head),
        .dir_count             (dir_count),
        .rd_busy               (rd_busy),
        .rd_status_done        (rd_status_done),
        .rd_status_error       (rd_status_error),
        .rd_status_abandoned   (rd_status_abandoned),
        .rd_words              (rd_words),
        .rd_in_reset           (rd_in_reset),
        .dir_win_data          (dir_win_data),
        .stage_chan_enable     (stage_chan_enable),
        .stage_slot_log2       (stage_slot_log2),
        .stage_pre_len         (stage_pre_len),
        .stage_trig_enable     (stage_trig_enable),
        .stage_trig_source     (stage_trig_source),
        .stage_trig_mode       (stage_trig_mode),
        .stage_trig_level      (stage_trig_level),
        .stage_trig_hysteresis (stage_trig_hysteresis),
        .stage_window_low      (stage_window_low),
        .stage_window_high     (stage_window_high),
        .stage_holdoff         (stage_holdoff),
        .stage_stream_sel      (stage_stream_sel),
        .stage_pattern         (stage_pattern),
        .stage_decim           (stage_decim),
        .stage_cic_shift       (stage_cic_shift),
        .stage_fcw             (stage_fcw),
        .stage_bank_first      (stage_bank_first),
        .stage_bank_count      (stage_bank_count),
        .rd_start_index        (rd_start_index),
        .rd_bound              (rd_bound),
        .rd_stride             (rd_stride),
        .rd_release_level      (rd_release_level),
        .dir_win_index         (dir_win_index)
    );

    // commands and events between the register and sample domains
    logic [5:0] command_strobe;
    logic [5:0] event_pulse;
    logic       apply_refused;
    logic       seg_closed;
    logic       rd_done;
    logic       rd_error;
    logic       rd_abandoned;
    logic       dir_win_ack;

    command_bridge #(
        .COMMANDS (6),
        .EVENTS   (6)
    ) u_command_bridge (
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_reset_n),
        .axi_run        (axi_run),
        .smp_clk        (smp_clk),
        .smp_rst_n      (smp_reset_n),
        .command_write  (command_write),
        .command_strobe (command_strobe),
        .event_pulse    (event_pulse),
        .event_hold     (event_hold)
    );

    assign event_pulse = {dir_win_ack, rd_abandoned, apply_refused, rd_error, rd_done, seg_closed};

    // shadow configuration
    logic [3:0]   cfg_chan_enable;
    logic [3:0]   cfg_slot_log2;
    logic [8:0]   cfg_pre_len;
    logic         cfg_trig_enable;
    logic         cfg_trig_source;
    logic [1:0]   cfg_trig_mode;
    logic [7:0]   cfg_trig_level;
    logic [7:0]   cfg_trig_hysteresis;
    logic [7:0]   cfg_window_low;
    logic [7:0]   cfg_window_high;
    logic [31:0]  cfg_holdoff;
    logic [3:0]   cfg_stream_sel;
    logic [3:0]   cfg_pattern;
    logic [23:0]  cfg_decim;
    logic [19:0]  cfg_cic_shift;
    logic [127:0] cfg_fcw;
    logic [15:0]  cfg_bank_first;
    logic [15:0]  cfg_bank_count;
    logic [3:0]   chan_enable_next;
    logic         chan_change;

    // a disabled channel's slots stay counted until they are released, and it shows 0 used
    for (genvar k = 0; k < 4; k++) begin : gen_held
        assign ch_used_shown[10*k +: 10] = cfg_chan_enable[k] ? ch_used[10*k +: 10] : 10'd0;
    end

    shadow_config u_shadow_config (
        .clk                   (smp_clk),
        .rst_n                 (smp_reset_n),
        .test_mode             (test_mode),
        .apply                 (command_strobe[0]),
        .stage_live            (axi_run),
        .stage_chan_enable     (stage_chan_enable),
        .stage_slot_log2       (stage_slot_log2),
        .stage_pre_len         (stage_pre_len),
        .stage_trig_enable     (stage_trig_enable),
        .stage_trig_source     (stage_trig_source),
        .stage_trig_mode       (stage_trig_mode),
        .stage_trig_level      (stage_trig_level),
        .stage_trig_hysteresis (stage_trig_hysteresis),
        .stage_window_low      (stage_window_low),
        .stage_window_high     (stage_window_high),
        .stage_holdoff         (stage_holdoff),
        .stage_stream_sel      (stage_stream_sel),
        .stage_pattern         (stage_pattern),
        .stage_decim           (stage_decim),
        .stage_cic_shift       (stage_cic_shift),
        .stage_fcw             (stage_fcw),
        .stage_bank_first      (stage_bank_first),
        .stage_bank_count      (stage_bank_count),
        .chan_held_next        (chan_held_next),
        .cfg_chan_enable       (cfg_chan_enable),
        .cfg_slot_log2         (cfg_slot_log2),
        .cfg_pre_len           (cfg_pre_len),
        .cfg_trig_enable       (cfg_trig_enable),
        .cfg_trig_source       (cfg_trig_source),
        .cfg_trig_mode         (cfg_trig_mode),
        .cfg_trig_level        (cfg_trig_level),
        .cfg_trig_hysteresis   (cfg_trig_hysteresis),
        .cfg_window_low        (cfg_window_low),
        .cfg_window_high       (cfg_window_high),
        .cfg_holdoff           (cfg_holdoff),
        .cfg_stream_sel        (cfg_stream_sel),
        .cfg_pattern           (cfg_pattern),
        .cfg_decim             (cfg_decim),
        .cfg_cic_shift         (cfg_cic_shift),
        .cfg_fcw               (cfg_fcw),
        .cfg_bank_first        (cfg_bank_first),
        .cfg_bank_count        (cfg_bank_count),
        .chan_enable_next      (chan_enable_next),
        .apply_refused         (apply_refused),
        .chan_change           (chan_change),
        .apply_error           (apply_error)
    );

    // trigger
    logic trig_early;
    logic trig_valid;
    logic trig_pos;

    trigger_unit u_trigger (
        .clk           (smp_clk),
        .rst_n         (smp_reset_n),
        .test_mode     (test_mode),
        .adc0_data     (adc0_q),
        .adc1_data     (adc1_q),
        .enable        (cfg_trig_enable),
        .source        (cfg_trig_source),
        .mode          (cfg_trig_mode),
        .level         (cfg_trig_level),
        .hysteresis    (cfg_trig_hysteresis),
        .window_low    (cfg_window_low),
        .window_high   (cfg_window_high),
        .holdoff       (cfg_holdoff),
        .disarm        (chan_change),
        .force_event   (command_strobe[3]),
        .capture_ready (capture_ready),
        .decided       (trig_early),
        .trig_valid    (trig_valid),
        .trig_pos      (trig_pos),
        .trig_ts       (trig_ts),
        .armed         (armed),
        .trig_count    (trig_count),
        .refused_count (refused_count)
    );

    // channel sequencing
    logic [3:0]   chan_clk;
    logic [3:0]   chan_rst_n;
    logic [3:0]   chan_live_next;
    logic [3:0]   chan_valid;
    logic [3:0]   live_valid;
    logic [255:0] chan_data;
    logic [3:0]   chan_mark;
    logic [3:0]   chan_mark_pos;

    channel_control u_chan_control0 (
        .clk          (smp_clk),
        .rst_n        (smp_reset_n),
        .test_mode    (test_mode),
        .enable       (cfg_chan_enable[0]),
        .enable_next  (chan_enable_next[0]),
        .pair_count   (pair_count[30:0]),
        .out_valid    (chan_valid[0]),
        .chan_clk     (chan_clk[0]),
        .chan_rst_n   (chan_rst_n[0]),
        .release_next (chan_live_next[0]),
        .live_valid   (live_valid[0]),
        .start_sample (chan_start[31:0])
    );

    channel_control u_chan_control1 (
        .clk          (smp_clk),
        .rst_n        (smp_reset_n),
        .test_mode    (test_mode),
        .enable       (cfg_chan_enable[1]),
        .enable_next  (chan_enable_next[1]),
        .pair_count   (pair_count[30:0]),
        .out_valid    (chan_valid[1]),
        .chan_clk     (chan_clk[1]),
        .chan_rst_n   (chan_rst_n[1]),
        .release_next (chan_live_next[1]),
        .live_valid   (live_valid[1]),
        .start_sample (chan_start[63:32])
    );

    channel_control u_chan_control2 (
        .clk          (smp_clk),
        .rst_n        (smp_reset_n),
        .test_mode    (test_mode),
        .enable       (cfg_chan_enable[2]),
        .enable_next  (chan_enable_next[2]),
        .pair_count   (pair_count[30:0]),
        .out_valid    (chan_valid[2]),
        .chan_clk     (chan_clk[2]),
        .chan_rst_n   (chan_rst_n[2]),
        .release_next (chan_live_next[2]),
        .live_valid   (live_valid[2]),
        .start_sample (chan_start[95:64])
    );

    channel_control u_chan_control3 (
        .clk          (smp_clk),
        .rst_n        (smp_reset_n),
        .test_mode    (test_mode),
        .enable       (cfg_chan_enable[3]),
        .enable_next  (chan_enable_next[3]),
        .pair_count   (pair_count[30:0]),
        .out_valid    (chan_valid[3]),
        .chan_clk     (chan_clk[3]),
        .chan_rst_n   (chan_rst_n[3]),
        .release_next (chan_live_next[3]),
        .live_valid   (live_valid[3]),
        .start_sample (chan_start[127:96])
    );

    // partitions
    // chains 0 to 3 pass through the four partitions in turn, and the top's own chains 4 to 7 are
    // stitched in layout, so their outputs are tied low here
    logic [3:0] scan_chain [5];

    assign scan_chain[0] = scan_in[3:0];
    assign scan_out = {4'd0, scan_chain[4]};

    ddc_channel u_chan0 (
        .smp_clk        (chan_clk[0]),
        .rst_n          (chan_rst_n[0]),
        .adc0_data      (adc0_q),
        .adc1_data      (adc1_q),
        .trig_valid     (trig_valid),
        .trig_pos       (trig_pos),
        .out_data       (chan_data[63:0]),
        .out_valid      (chan_valid[0]),
        .out_mark       (chan_mark[0]),
        .out_mark_pos   (chan_mark_pos[0]),
        .chan_id        (2'd0),
        .cfg_stream_sel (cfg_stream_sel[0]),
        .cfg_fcw        (cfg_fcw[31:0]),
        .cfg_decim      (cfg_decim[5:0]),
        .cfg_cic_shift  (cfg_cic_shift[4:0]),
        .cfg_pattern    (cfg_pattern[0]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[0]),
        .scan_out       (scan_chain[1])
    );

    ddc_channel u_chan1 (
        .smp_clk        (chan_clk[1]),
        .rst_n          (chan_rst_n[1]),
        .adc0_data      (adc0_q),
        .adc1_data      (adc1_q),
        .trig_valid     (trig_valid),
        .trig_pos       (trig_pos),
        .out_data       (chan_data[127:64]),
        .out_valid      (chan_valid[1]),
        .out_mark       (chan_mark[1]),
        .out_mark_pos   (chan_mark_pos[1]),
        .chan_id        (2'd1),
        .cfg_stream_sel (cfg_stream_sel[1]),
        .cfg_fcw        (cfg_fcw[63:32]),
        .cfg_decim      (cfg_decim[11:6]),
        .cfg_cic_shift  (cfg_cic_shift[9:5]),
        .cfg_pattern    (cfg_pattern[1]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2])
    );

    ddc_channel u_chan2 (
        .smp_clk        (chan_clk[2]),
        .rst_n          (chan_rst_n[2]),
        .adc0_data      (adc0_q),
        .adc1_data      (adc1_q),
        .trig_valid     (trig_valid),
        .trig_pos       (trig_pos),
        .out_data       (chan_data[191:128]),
        .out_valid      (chan_valid[2]),
        .out_mark       (chan_mark[2]),
        .out_mark_pos   (chan_mark_pos[2]),
        .chan_id        (2'd2),
        .cfg_stream_sel (cfg_stream_sel[2]),
        .cfg_fcw        (cfg_fcw[95:64]),
        .cfg_decim      (cfg_decim[17:12]),
        .cfg_cic_shift  (cfg_cic_shift[14:10]),
        .cfg_pattern    (cfg_pattern[2]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3])
    );

    ddc_channel u_chan3 (
        .smp_clk        (chan_clk[3]),
        .rst_n          (chan_rst_n[3]),
        .adc0_data      (adc0_q),
        .adc1_data      (adc1_q),
        .trig_valid     (trig_valid),
        .trig_pos       (trig_pos),
        .out_data       (chan_data[255:192]),
        .out_valid      (chan_valid[3]),
        .out_mark       (chan_mark[3]),
        .out_mark_pos   (chan_mark_pos[3]),
        .chan_id        (2'd3),
        .cfg_stream_sel (cfg_stream_sel[3]),
        .cfg_fcw        (cfg_fcw[127:96]),
        .cfg_decim      (cfg_decim[23:18]),
        .cfg_cic_shift  (cfg_cic_shift[19:15]),
        .cfg_pattern    (cfg_pattern[3]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_chain[4])
    );

    // capture, directory and readout
    logic bank_clk;
    logic bank_clk_en;

    clk_gate u_bank_gate (
        .clk         (smp_clk),
        .enable      (bank_clk_en || !smp_reset_n),
        .test_enable (test_mode),
        .gclk        (bank_clk)
    );

    seg_store u_seg_store (
        .smp_clk             (smp_clk),
        .bank_clk            (bank_clk),
        .bank_clk_en         (bank_clk_en),
        .smp_rst_n           (smp_reset_n),
        .smp_run             (smp_run),
        .rd_clk              (rd_clk),
        .rd_rst_n            (rd_rst_n),
        .test_mode           (test_mode),
        .ch_valid            (live_valid),
        .ch_data             (chan_data),
        .ch_mark             (chan_mark),
        .ch_mark_pos         (chan_mark_pos),
        .cfg_chan_enable     (cfg_chan_enable),
        .cfg_bank_first      (cfg_bank_first),
        .cfg_bank_count      (cfg_bank_count),
        .cfg_slot_log2       (cfg_slot_log2),
        .cfg_pre_len         (cfg_pre_len),
        .trig_early          (trig_early),
        .trig_decision       (trig_valid),
        .trig_ts             (trig_ts),
        .chan_live           (chan_rst_n),
        .chan_live_next      (chan_live_next),
        .capture_ready       (capture_ready),
        .ready_status        (ready_status),
        .seg_closed          (seg_closed),
        .ch_state            (ch_state),
        .ch_used             (ch_used),
        .ch_held_next        (chan_held_next),
        .ch_drop             (ch_drop),
        .dir_head            (dir_head),
        .dir_count           (dir_count),
        .rd_start            (command_strobe[1]),
        .rd_abort            (command_strobe[2]),
        .rd_start_index      (rd_start_index),
        .rd_bound            (rd_bound),
        .rd_stride           (rd_stride),
        .rd_release_level    (rd_release_level),
        .rd_discard          (command_strobe[5]),
        .rd_busy             (rd_busy),
        .rd_done             (rd_done),
        .rd_error            (rd_error),
        .rd_abandoned        (rd_abandoned),
        .rd_status_done      (rd_status_done),
        .rd_status_error     (rd_status_error),
        .rd_status_abandoned (rd_status_abandoned),
        .rd_words            (rd_words),
        .dir_win_req         (command_strobe[4]),
        .dir_win_index       (dir_win_index),
        .dir_win_ack         (dir_win_ack),
        .dir_win_data        (dir_win_data),
        .rd_in_reset         (rd_in_reset),
        .path_settled        (path_settled),
        .rd_data             (rd_data),
        .rd_valid            (rd_valid),
        .rd_last             (rd_last),
        .rd_ready            (rd_ready)
    );

endmodule
