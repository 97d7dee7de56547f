module apply_write_props (
    input logic        step,
    input logic        smp_rst_n,
    input logic        axi_rst_n,
    input logic [11:0] s_axi_awaddr,
    input logic        s_axi_awvalid,
    input logic [31:0] s_axi_wdata,
    input logic [3:0]  s_axi_wstrb,
    input logic        s_axi_wvalid,
    input logic        s_axi_bready,
    input logic [11:0] s_axi_araddr,
    input logic        s_axi_arvalid,
    input logic        s_axi_rready,
    input logic        path_settled,
    input logic [3:0]  chan_held_next,
    input logic [4:0]  sample_events,
    input logic [31:0] status_word,
    input logic [63:0] dir_win_data
);

    // solver steps: smp_clk toggles at every step and axi_clk at every second, their rising edges aligned
    logic [1:0] phase;
    logic       smp_clk;
    logic       axi_clk;

    always_ff @(posedge step)
        phase <= phase + 2'd1;

    assign smp_clk = phase[0];
    assign axi_clk = phase[0] ^ phase[1];

    // every input is free, the resets too, after a first reset of both domains
    logic [3:0] settle = '0;
    logic       checked;

    always_ff @(posedge step)
        if (settle != 4'd15)
            settle <= settle + 4'd1;

    assign checked = (settle == 4'd15);

    always_comb
        if (settle < 4'd12)
            assume (!smp_rst_n && !axi_rst_n);

    // the register side, command bridge and shadow copy, connected as in the top
    logic         test_mode;
    logic         smp_reset_n;
    logic         axi_reset_n;
    logic         smp_in_reset;
    logic         write_enable;
    logic [9:0]   write_index;
    logic [31:0]  write_data;
    logic [3:0]   write_strobe;
    logic         write_wait;
    logic         write_release;
    logic [9:0]   read_index;
    logic [31:0]  read_data;
    logic [5:0]   command_write;
    logic [5:0]   command_strobe;
    logic [5:0]   event_pulse;
    logic [5:0]   event_hold;
    logic         apply_refused;
    logic         apply_error;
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

    assign test_mode = 1'b0;
    assign event_pulse = {sample_events[4:3], apply_refused, sample_events[2:0]};

    reset_control u_reset_control (
        .smp_clk      (smp_clk),
        .smp_rst_n    (smp_rst_n),
        .axi_clk      (axi_clk),
        .axi_rst_n    (axi_rst_n),
        .test_mode    (test_mode),
        .path_settled (path_settled),
        .smp_reset_n  (smp_reset_n),
        .axi_reset_n  (axi_reset_n),
        .smp_in_reset (smp_in_reset)
    );

    axi_slave u_axi_slave (
        .clk           (axi_clk),
        .rst_n         (axi_reset_n),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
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
        .irq                   (),
        .smp_in_reset          (smp_in_reset),
        .armed                 (status_word[0]),
        .capture_ready         (status_word[1]),
        .apply_error           (apply_error),
        .trig_count            (status_word),
        .refused_count         (status_word),
        .trig_ts               ({status_word[15:0], status_word}),
        .chan_start            ({4{status_word}}),
        .ch_state              (status_word[7:0]),
        .ch_used               ({status_word[7:0], status_word}),
        .ch_drop               ({status_word[15:0], status_word}),
        .dir_head              (status_word[5:0]),
        .dir_count             (status_word[6:0]),
        .rd_busy               (status_word[2]),
        .rd_status_done        (status_word[3]),
        .rd_status_error       (status_word[4]),
        .rd_status_abandoned   (status_word[5]),
        .rd_words              (status_word[15:0]),
        .rd_in_reset           (status_word[6]),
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
        .rd_start_index        (),
        .rd_bound              (),
        .rd_stride             (),
        .rd_release_level      (),
        .dir_win_index         ()
    );

    command_bridge #(
        .COMMANDS (6),
        .EVENTS   (6)
    ) u_command_bridge (
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_reset_n),
        .smp_clk        (smp_clk),
        .smp_rst_n      (smp_reset_n),
        .command_write  (command_write),
        .command_strobe (command_strobe),
        .event_pulse    (event_pulse),
        .event_hold     (event_hold)
    );

    shadow_config u_shadow_config (
        .clk                   (smp_clk),
        .rst_n                 (smp_reset_n),
        .test_mode             (test_mode),
        .apply                 (command_strobe[0]),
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
        .cfg_chan_enable       (),
        .cfg_slot_log2         (),
        .cfg_pre_len           (),
        .cfg_trig_enable       (),
        .cfg_trig_source       (),
        .cfg_trig_mode         (),
        .cfg_trig_level        (),
        .cfg_trig_hysteresis   (),
        .cfg_window_low        (),
        .cfg_window_high       (),
        .cfg_holdoff           (),
        .cfg_stream_sel        (),
        .cfg_pattern           (),
        .cfg_decim             (),
        .cfg_cic_shift         (),
        .cfg_fcw               (),
        .cfg_bank_first        (),
        .cfg_bank_count        (),
        .chan_enable_next      (),
        .apply_refused         (apply_refused),
        .chan_change           (),
        .apply_error           (apply_error)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // each staging register that an apply copies: its clock, reset and write enable
    logic [16:0] staging_clk;
    logic [16:0] staging_rst_n;
    logic [16:0] staging_write;

    assign staging_clk[0] = u_config_regs.u_chan_enable.clk;
    assign staging_clk[1] = u_config_regs.u_slot_cfg.clk;
    assign staging_clk[2] = u_config_regs.u_trig_cfg.clk;
    assign staging_clk[3] = u_config_regs.u_trig_level.clk;
    assign staging_clk[4] = u_config_regs.u_trig_holdoff.clk;
    assign staging_rst_n[0] = u_config_regs.u_chan_enable.rst_n;
    assign staging_rst_n[1] = u_config_regs.u_slot_cfg.rst_n;
    assign staging_rst_n[2] = u_config_regs.u_trig_cfg.rst_n;
    assign staging_rst_n[3] = u_config_regs.u_trig_level.rst_n;
    assign staging_rst_n[4] = u_config_regs.u_trig_holdoff.rst_n;
    assign staging_write[0] = u_config_regs.u_chan_enable.select && |u_config_regs.u_chan_enable.write_strobe;
    assign staging_write[1] = u_config_regs.u_slot_cfg.select && |u_config_regs.u_slot_cfg.write_strobe;
    assign staging_write[2] = u_config_regs.u_trig_cfg.select && |u_config_regs.u_trig_cfg.write_strobe;
    assign staging_write[3] = u_config_regs.u_trig_level.select && |u_config_regs.u_trig_level.write_strobe;
    assign staging_write[4] = u_config_regs.u_trig_holdoff.select && |u_config_regs.u_trig_holdoff.write_strobe;

    for (genvar k = 0; k < 4; k++) begin : gen_chan
        assign staging_clk[5 + 3*k] = u_config_regs.gen_chan[k].u_cfg.clk;
        assign staging_clk[6 + 3*k] = u_config_regs.gen_chan[k].u_fcw.clk;
        assign staging_clk[7 + 3*k] = u_config_regs.gen_chan[k].u_banks.clk;
        assign staging_rst_n[5 + 3*k] = u_config_regs.gen_chan[k].u_cfg.rst_n;
        assign staging_rst_n[6 + 3*k] = u_config_regs.gen_chan[k].u_fcw.rst_n;
        assign staging_rst_n[7 + 3*k] = u_config_regs.gen_chan[k].u_banks.rst_n;
        assign staging_write[5 + 3*k] = u_config_regs.gen_chan[k].u_cfg.select
            && |u_config_regs.gen_chan[k].u_cfg.write_strobe;
        assign staging_write[6 + 3*k] = u_config_regs.gen_chan[k].u_fcw.select
            && |u_config_regs.gen_chan[k].u_fcw.write_strobe;
        assign staging_write[7 + 3*k] = u_config_regs.gen_chan[k].u_banks.select
            && |u_config_regs.gen_chan[k].u_banks.write_strobe;
    end

    // values one step back, which the flops sample at the step in which their clock rises
    logic        shadow_clk_last;
    logic        shadow_rst_n_last;
    logic [16:0] staging_clk_last;
    logic [16:0] staging_rst_n_last;
    logic [16:0] staging_write_last;

    always_ff @(posedge step) begin
        shadow_clk_last <= u_shadow_config.shadow_clk;
        shadow_rst_n_last <= u_shadow_config.rst_n;
        staging_clk_last <= staging_clk;
        staging_rst_n_last <= staging_rst_n;
        staging_write_last <= staging_write;
    end

    // the shadow copy takes the staging values, and a staging flop takes a write; a flop whose reset ends at its
    // clock edge keeps its reset value at that edge
    logic        shadow_take;
    logic [16:0] staging_take;

    assign shadow_take = !shadow_clk_last && u_shadow_config.shadow_clk && shadow_rst_n_last && u_shadow_config.rst_n;
    assign staging_take = ~staging_clk_last & staging_clk & staging_rst_n_last & staging_rst_n & staging_write_last;

    always_comb
        if (checked && shadow_take)
            assert (staging_take == '0);

    // an apply and a staging write each happen, so the check is not empty
    logic axi_edge;

    assign axi_edge = (phase == 2'd1);

    always_comb begin
        cover (checked && shadow_take);
        cover (checked && |staging_take);
        cover (checked && shadow_take && axi_edge);
    end

endmodule
