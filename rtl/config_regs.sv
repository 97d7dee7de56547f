module config_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         write_enable,
    input  logic [9:0]   write_index,
    input  logic [31:0]  write_data,
    input  logic [3:0]   write_strobe,
    output logic         write_wait,
    output logic         write_release,
    input  logic [9:0]   read_index,
    output logic [31:0]  read_data,

    output logic [5:0]   command_write,
    input  logic [5:0]   event_hold,
    output logic         irq,

    input  logic         smp_in_reset,
    input  logic         smp_live,
    input  logic         armed,
    input  logic         capture_ready,
    input  logic         apply_error,
    input  logic [31:0]  trig_count,
    input  logic [31:0]  refused_count,
    input  logic [47:0]  trig_ts,
    input  logic [127:0] chan_start,
    input  logic [7:0]   ch_state,
    input  logic [39:0]  ch_used,
    input  logic [47:0]  ch_drop,
    input  logic [5:0]   dir_head,
    input  logic [6:0]   dir_count,
    input  logic         rd_busy,
    input  logic         rd_status_done,
    input  logic         rd_status_error,
    input  logic         rd_status_abandoned,
    input  logic [15:0]  rd_words,
    input  logic         rd_in_reset,
    input  logic [63:0]  dir_win_data,

    output logic [3:0]   stage_chan_enable,
    output logic [3:0]   stage_slot_log2,
    output logic [8:0]   stage_pre_len,
    output logic         stage_trig_enable,
    output logic         stage_trig_source,
    output logic [1:0]   stage_trig_mode,
    output logic [7:0]   stage_trig_level,
    output logic [7:0]   stage_trig_hysteresis,
    output logic [7:0]   stage_window_low,
    output logic [7:0]   stage_window_high,
    output logic [31:0]  stage_holdoff,
    output logic [3:0]   stage_stream_sel,
    output logic [3:0]   stage_pattern,
    output logic [23:0]  stage_decim,
    output logic [19:0]  stage_cic_shift,
    output logic [127:0] stage_fcw,
    output logic [15:0]  stage_bank_first,
    output logic [15:0]  stage_bank_count,
    output logic [15:0]  rd_start_index,
    output logic [79:0]  rd_bound,
    output logic [79:0]  rd_stride,
    output logic [2:0]   rd_release_level,
    output logic [5:0]   dir_win_index
);

    localparam logic [9:0] INDEX_ID = 10'h000;
    localparam logic [9:0] INDEX_CTRL = 10'h001;
    localparam logic [9:0] INDEX_STATUS = 10'h002;
    localparam logic [9:0] INDEX_IRQ_STATUS = 10'h003;
    localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h004;
    localparam logic [9:0] INDEX_TRIG_COUNT = 10'h005;
    localparam logic [9:0] INDEX_TRIG_REFUSED = 10'h006;
    localparam logic [9:0] INDEX_TRIG_TS_LO = 10'h007;
    localparam logic [9:0] INDEX_TRIG_TS_HI = 10'h008;
    localparam logic [9:0] INDEX_DIR_STATE = 10'h009;
    localparam logic [9:0] INDEX_CHAN_ENABLE = 10'h010;
    localparam logic [9:0] INDEX_SLOT_CFG = 10'h011;
    localparam logic [9:0] INDEX_TRIG_CFG = 10'h012;
    localparam logic [9:0] INDEX_TRIG_LEVEL = 10'h013;
    localparam logic [9:0] INDEX_TRIG_HOLDOFF = 10'h014;
    localparam logic [9:0] INDEX_CHAN_BASE = 10'h020;
    localparam logic [9:0] INDEX_CHAN_STATUS = 10'h030;
    localparam logic [9:0] INDEX_RD_START = 10'h040;
    localparam logic [9:0] INDEX_RD_RELEASE = 10'h041;
    localparam logic [9:0] INDEX_RD_LEVEL = 10'h042;
    localparam logic [9:0] INDEX_RD_STATUS = 10'h04C;
    localparam logic [9:0] INDEX_DIR_INDEX = 10'h060;
    localparam logic [9:0] INDEX_DIR_LO = 10'h061;
    localparam logic [9:0] INDEX_DIR_HI = 10'h062;
    localparam logic [31:0] ID_VALUE = 32'h4244_4443;

    // group gates
    // every gate is also open while the reset is asserted, so that the flops behind it take their
    // reset value at a clock edge too; a reset that is already low when the clock starts has no
    // falling edge in a simulator, and a gated flop would then keep its start value
    logic       global_write;
    logic [3:0] chan_write;
    logic       readout_write;
    logic       misc_write;
    logic       global_clk;
    logic [3:0] chan_clk;
    logic       readout_clk;
    logic       misc_clk;

    assign global_write = write_enable && (write_index >= INDEX_CHAN_ENABLE)
        && (write_index <= INDEX_TRIG_HOLDOFF);
    assign readout_write = write_enable && (write_index >= INDEX_RD_START)
        && (write_index < INDEX_RD_STATUS);
    assign misc_write = write_enable
        && ((write_index == INDEX_IRQ_ENABLE) || (write_index == INDEX_DIR_INDEX));

    clk_gate u_global_gate (
        .clk         (clk),
        .enable      (global_write || !rst_n),
        .test_enable (test_mode),
        .gclk        (global_clk)
    );

    clk_gate u_readout_gate (
        .clk         (clk),
        .enable      (readout_write || !rst_n),
        .test_enable (test_mode),
        .gclk        (readout_clk)
    );

    clk_gate u_misc_gate (
        .clk         (clk),
        .enable      (misc_write || !rst_n),
        .test_enable (test_mode),
        .gclk        (misc_clk)
    );

    // global staging
    logic [31:0] chan_enable_word;
    logic [31:0] slot_cfg_word;
    logic [31:0] trig_cfg_word;
    logic [31:0] trig_level_word;
    logic [31:0] trig_holdoff_word;

    staging_register #(.MASK(32'h0000_000F), .RESET_VALUE(32'h0)) u_chan_enable (
        .clk          (global_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_CHAN_ENABLE),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (chan_enable_word)
    );

    staging_register #(.MASK(32'h01FF_000F), .RESET_VALUE(32'h9)) u_slot_cfg (
        .clk          (global_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_SLOT_CFG),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (slot_cfg_word)
    );

    staging_register #(.MASK(32'h0000_000F), .RESET_VALUE(32'h0)) u_trig_cfg (
        .clk          (global_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_TRIG_CFG),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (trig_cfg_word)
    );

    staging_register #(.MASK(32'hFFFF_FFFF), .RESET_VALUE(32'h0)) u_trig_level (
        .clk          (global_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_TRIG_LEVEL),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (trig_level_word)
    );

    staging_register #(.MASK(32'hFFFF_FFFF), .RESET_VALUE(32'h0)) u_trig_holdoff (
        .clk          (global_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_TRIG_HOLDOFF),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (trig_holdoff_word)
    );

    assign stage_chan_enable = chan_enable_word[3:0];
    assign stage_slot_log2 = slot_cfg_word[3:0];
    assign stage_pre_len = slot_cfg_word[24:16];
    assign stage_trig_enable = trig_cfg_word[0];
    assign stage_trig_source = trig_cfg_word[1];
    assign stage_trig_mode = trig_cfg_word[3:2];
    assign stage_trig_level = trig_level_word[7:0];
    assign stage_trig_hysteresis = trig_level_word[15:8];
    assign stage_window_low = trig_level_word[23:16];
    assign stage_window_high = trig_level_word[31:24];
    assign stage_holdoff = trig_holdoff_word;

    // channel staging
    logic [31:0] chan_cfg_word [4];
    logic [31:0] chan_fcw_word [4];
    logic [31:0] chan_banks_word [4];

    for (genvar k = 0; k < 4; k++) begin : gen_chan
        localparam logic [9:0] INDEX_CFG = INDEX_CHAN_BASE + 10'(4 * k);
        localparam logic [31:0] BANKS_RESET = 32'h0000_0300 | 32'(3 * k);

        assign chan_write[k] = write_enable && (write_index >= INDEX_CFG)
            && (write_index <= INDEX_CFG + 10'd2);

        clk_gate u_chan_gate (
            .clk         (clk),
            .enable      (chan_write[k] || !rst_n),
            .test_enable (test_mode),
            .gclk        (chan_clk[k])
        );

        staging_register #(.MASK(32'h001F_3F03), .RESET_VALUE(32'h0000_0300)) u_cfg (
            .clk          (chan_clk[k]),
            .rst_n        (rst_n),
            .select       (write_index == INDEX_CFG),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (chan_cfg_word[k])
        );

        staging_register #(.MASK(32'hFFFF_FFFF), .RESET_VALUE(32'h0)) u_fcw (
            .clk          (chan_clk[k]),
            .rst_n        (rst_n),
            .select       (write_index == INDEX_CFG + 10'd1),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (chan_fcw_word[k])
        );

        staging_register #(.MASK(32'h0000_0F0F), .RESET_VALUE(BANKS_RESET)) u_banks (
            .clk          (chan_clk[k]),
            .rst_n        (rst_n),
            .select       (write_index == INDEX_CFG + 10'd2),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (chan_banks_word[k])
        );

        assign stage_stream_sel[k] = chan_cfg_word[k][0];
        assign stage_pattern[k] = chan_cfg_word[k][1];
        assign stage_decim[6*k +: 6] = chan_cfg_word[k][13:8];
        assign stage_cic_shift[5*k +: 5] = chan_cfg_word[k][20:16];
        assign stage_fcw[32*k +: 32] = chan_fcw_word[k];
        assign stage_bank_first[4*k +: 4] = chan_banks_word[k][3:0];
        assign stage_bank_count[4*k +: 4] = chan_banks_word[k][11:8];
    end

    // readout program
    logic [31:0] rd_start_word;
    logic [31:0] rd_bound_word [5];
    logic [31:0] rd_stride_word [5];

    staging_register #(.MASK(32'h0000_FFFF), .RESET_VALUE(32'h0)) u_rd_start (
        .clk          (readout_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_RD_START),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (rd_start_word)
    );

    assign rd_start_index = rd_start_word[15:0];

    logic [31:0] rd_release_word;

    staging_register #(.MASK(32'h0000_0007), .RESET_VALUE(32'h0)) u_rd_release (
        .clk          (readout_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_RD_RELEASE),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (rd_release_word)
    );

    assign rd_release_level = rd_release_word[2:0];

    for (genvar l = 0; l < 5; l++) begin : gen_level
        localparam logic [9:0] INDEX_BOUND = INDEX_RD_LEVEL + 10'(2 * l);

        staging_register #(.MASK(32'h0000_FFFF), .RESET_VALUE(32'h0)) u_bound (
            .clk          (readout_clk),
            .rst_n        (rst_n),
            .select       (write_index == INDEX_BOUND),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (rd_bound_word[l])
        );

        staging_register #(.MASK(32'h0000_FFFF), .RESET_VALUE(32'h0)) u_stride (
            .clk          (readout_clk),
            .rst_n        (rst_n),
            .select       (write_index == INDEX_BOUND + 10'd1),
            .write_data   (write_data),
            .write_strobe (write_strobe),
            .value        (rd_stride_word[l])
        );

        assign rd_bound[16*l +: 16] = rd_bound_word[l][15:0];
        assign rd_stride[16*l +: 16] = rd_stride_word[l][15:0];
    end

    // interrupt enable and directory window index
    logic [31:0] irq_enable_word;
    logic [31:0] dir_index_word;

    staging_register #(.MASK(32'h0000_001F), .RESET_VALUE(32'h0)) u_irq_enable (
        .clk          (misc_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_IRQ_ENABLE),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (irq_enable_word)
    );

    staging_register #(.MASK(32'h0000_003F), .RESET_VALUE(32'h0)) u_dir_index (
        .clk          (misc_clk),
        .rst_n        (rst_n),
        .select       (write_index == INDEX_DIR_INDEX),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .value        (dir_index_word)
    );

    assign dir_win_index = dir_index_word[5:0];

    // sample-side values
    // smp_live is the sample domain's synchronized reset level, which clears these just after a smp_clk edge;
    // they are taken as 0, their reset value, from that edge on, so that a clear landing late in the
    // cycle reaches no register-side flop
    logic [5:0]  events;
    logic [31:0] live;

    assign events = event_hold & {6{smp_live}};
    assign live = {32{smp_live}};

    // commands
    // bit 4 asks for a directory window read, and the write's response waits for its answer or for
    // the sample domain to be seen in reset, which would never answer; bit 5 is the discard in
    // CTRL bit 4
    logic ctrl_write;
    logic dir_index_write;

    assign ctrl_write = write_enable && (write_index == INDEX_CTRL) && write_strobe[0];
    assign dir_index_write = write_enable && (write_index == INDEX_DIR_INDEX);
    assign command_write[3:0] = ctrl_write ? write_data[3:0] : 4'd0;
    assign command_write[4] = dir_index_write;
    assign command_write[5] = ctrl_write && write_data[4];
    assign write_wait = dir_index_write;
    assign write_release = events[5] || smp_in_reset;

    // interrupts
    logic [4:0] irq_status;
    logic [4:0] irq_clear;

    assign irq_clear = (write_enable && (write_index == INDEX_IRQ_STATUS) && write_strobe[0])
        ? write_data[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | events[4:0];
            irq <= |(irq_status & irq_enable_word[4:0]);
        end
    end

    // read map
    logic [31:0] word [1024];

    always_comb begin
        for (int i = 0; i < 1024; i++)
            word[i] = 32'd0;
        word[INDEX_ID] = ID_VALUE;
        word[INDEX_STATUS] = {26'd0, rd_in_reset, smp_in_reset, {apply_error, rd_busy, capture_ready, armed} & {4{smp_live}}};
        word[INDEX_IRQ_STATUS] = {27'd0, irq_status};
        word[INDEX_IRQ_ENABLE] = irq_enable_word;
        word[INDEX_TRIG_COUNT] = trig_count & live;
        word[INDEX_TRIG_REFUSED] = refused_count & live;
        word[INDEX_TRIG_TS_LO] = trig_ts[31:0] & live;
        word[INDEX_TRIG_TS_HI] = {16'd0, trig_ts[47:32]} & live;
        word[INDEX_DIR_STATE] = {17'd0, dir_count, 2'd0, dir_head} & live;
        word[INDEX_CHAN_ENABLE] = chan_enable_word;
        word[INDEX_SLOT_CFG] = slot_cfg_word;
        word[INDEX_TRIG_CFG] = trig_cfg_word;
        word[INDEX_TRIG_LEVEL] = trig_level_word;
        word[INDEX_TRIG_HOLDOFF] = trig_holdoff_word;
        for (int k = 0; k < 4; k++) begin
            word[INDEX_CHAN_BASE + 10'(4 * k)] = chan_cfg_word[k];
            word[INDEX_CHAN_BASE + 10'(4 * k + 1)] = chan_fcw_word[k];
            word[INDEX_CHAN_BASE + 10'(4 * k + 2)] = chan_banks_word[k];
            word[INDEX_CHAN_BASE + 10'(4 * k + 3)] = chan_start[32*k +: 32] & live;
            word[INDEX_CHAN_STATUS + 10'(k)] = {ch_drop[12*k +: 12], 2'd0, ch_state[2*k +: 2], 6'd0, ch_used[10*k +: 10]} & live;
        end
        word[INDEX_RD_START] = rd_start_word;
        word[INDEX_RD_RELEASE] = rd_release_word;
        for (int l = 0; l < 5; l++) begin
            word[INDEX_RD_LEVEL + 10'(2 * l)] = rd_bound_word[l];
            word[INDEX_RD_LEVEL + 10'(2 * l + 1)] = rd_stride_word[l];
        end
        word[INDEX_RD_STATUS] = {rd_words, 12'd0, rd_status_abandoned, rd_status_error, rd_status_done, rd_busy} & live;
        word[INDEX_DIR_INDEX] = dir_index_word;
        word[INDEX_DIR_LO] = dir_win_data[31:0] & live;
        word[INDEX_DIR_HI] = dir_win_data[63:32] & live;
    end

    assign read_data = word[read_index];

endmodule
