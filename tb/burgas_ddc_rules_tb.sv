module burgas_ddc_rules_tb;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_TRIG_COUNT = 12'h014;
  localparam bit [11:0] REG_TRIG_REFUSED = 12'h018;
  localparam bit [11:0] REG_TRIG_TS_LO = 12'h01c;
  localparam bit [11:0] REG_TRIG_TS_HI = 12'h020;
  localparam bit [11:0] REG_DIR_STATE = 12'h024;
  localparam bit [11:0] REG_CHAN_ENABLE = 12'h040;
  localparam bit [11:0] REG_SLOT_CFG = 12'h044;
  localparam bit [11:0] REG_TRIG_CFG = 12'h048;
  localparam bit [11:0] REG_TRIG_LEVEL = 12'h04c;
  localparam bit [11:0] REG_TRIG_HOLDOFF = 12'h050;
  localparam bit [11:0] REG_RD_START = 12'h100;
  localparam bit [11:0] REG_RD_RELEASE = 12'h104;
  localparam bit [11:0] REG_RD_STATUS = 12'h130;
  localparam bit [11:0] REG_DIR_INDEX = 12'h180;
  localparam bit [11:0] REG_DIR_LO = 12'h184;
  localparam bit [11:0] REG_DIR_HI = 12'h188;

  localparam bit [31:0] CMD_APPLY = 32'h01;
  localparam bit [31:0] CMD_RD_START = 32'h02;
  localparam bit [31:0] CMD_DISCARD = 32'h10;

  localparam bit [31:0] TRIG_RISING = 32'h1;
  localparam bit [31:0] TRIG_FALLING = 32'h5;
  localparam bit [31:0] TRIG_ENTER = 32'h9;
  localparam bit [31:0] TRIG_LEAVE = 32'hd;
  localparam bit [31:0] LEVEL_EDGE = 32'h0000_0a00;
  localparam bit [31:0] LEVEL_WINDOW_HIGH = 32'h5014_0a00;
  localparam bit [31:0] LEVEL_WINDOW_LOW = 32'hecb0_0a00;

  // ADC pairs, later sample in bits 15:8
  localparam bit [15:0] PAIR_LOW = 16'h9c9c;
  localparam bit [15:0] PAIR_STEP = 16'h649c;
  localparam bit [15:0] PAIR_MINUS_50 = 16'hcece;
  localparam bit [15:0] PAIR_PLUS_50 = 16'h3232;

  // every channel runs at R = 4 behind the 23-tap half-band
  localparam int DECIMATION = 4;
  localparam int HB_TAPS = 23;
  localparam bit [31:0] CHAN_CFG_R4 = 32'h0004_0300;
  localparam bit [31:0] CHAN_CFG_PATTERN = 32'h0000_0002;

  function automatic bit [11:0] reg_chan_cfg(int k);
    return 12'h080 + 12'(16 * k);
  endfunction

  function automatic bit [11:0] reg_chan_fcw(int k);
    return 12'h084 + 12'(16 * k);
  endfunction

  function automatic bit [11:0] reg_chan_banks(int k);
    return 12'h088 + 12'(16 * k);
  endfunction

  function automatic bit [11:0] reg_chan_start(int k);
    return 12'h08c + 12'(16 * k);
  endfunction

  function automatic bit [11:0] reg_rd_bound(int l);
    return 12'h108 + 12'(8 * l);
  endfunction

  function automatic bit [11:0] reg_rd_stride(int l);
    return 12'h10c + 12'(8 * l);
  endfunction

  // design ports
  logic        smp_clk;
  logic        smp_rst_n;
  logic [15:0] adc0_data;
  logic [15:0] adc1_data;
  logic        rd_clk;
  logic        rd_rst_n;
  wire  [63:0] rd_data;
  wire         rd_valid;
  wire         rd_last;
  logic        rd_ready;
  logic        axi_clk;
  logic        axi_rst_n;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire         irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  burgas_ddc dut (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .adc0_data     (adc0_data),
    .adc1_data     (adc1_data),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_last       (rd_last),
    .rd_ready      (rd_ready),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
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
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings and verdict
  string test_name;
  real period_ns;
  int checks;
  int failures;

  initial begin
    checks = 0;
    failures = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
  end

  function automatic void expect_value(string what, longint expected, longint seen);
    checks++;
    if (seen != expected) begin
      failures++;
      $display("FAIL %s: expected %0d, saw %0d", what, expected, seen);
    end
  endfunction

  function automatic void expect_hex(string what, longint expected, longint seen);
    checks++;
    if (seen != expected) begin
      failures++;
      $display("FAIL %s: expected 0x%0h, saw 0x%0h", what, expected, seen);
    end
  endfunction

  function automatic void expect_true(string what, bit holds, string expected, string seen);
    checks++;
    if (!holds) begin
      failures++;
      $display("FAIL %s: expected %s, saw %s", what, expected, seen);
    end
  endfunction

  // axi_clk toggles on every smp_clk rise, so their rising edges coincide. edge_count is raised before the
  // edge, so a process woken by edge e reads e + 1.
  longint edge_count;

  initial begin
    smp_clk = 0;
    axi_clk = 0;
    edge_count = 0;
    #1;
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      smp_clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      smp_clk = 0;
    end
  end

  initial begin
    rd_clk = 0;
    #3.3;
    forever begin
      #5.0;
      rd_clk = !rd_clk;
    end
  end

  function automatic longint last_edge();
    return edge_count - 1;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge smp_clk);
  endtask

  task automatic wait_edge(longint target);
    while (last_edge() < target)
      @(posedge smp_clk);
  endtask

  // next axi_clk rising edge, on even smp_clk edges
  function automatic longint axi_edge_from(longint first);
    return first + (first % 2);
  endfunction

  // ADC stimulus, a level per stream plus single pairs. The pair driven before edge e is taken at edge e.
  bit [15:0] stream_level [2];
  bit [15:0] level_change [2][longint];
  bit [15:0] pair_override [2][longint];
  longint edge_zero;

  initial begin
    stream_level[0] = PAIR_LOW;
    stream_level[1] = PAIR_LOW;
    adc0_data = PAIR_LOW;
    adc1_data = PAIR_LOW;
    edge_zero = -1;
  end

  always @(negedge smp_clk) begin
    longint next_edge;
    next_edge = edge_count;
    for (int s = 0; s < 2; s++)
      if (level_change[s].exists(next_edge))
        stream_level[s] = level_change[s][next_edge];
    adc0_data = pair_override[0].exists(next_edge) ? pair_override[0][next_edge] : stream_level[0];
    adc1_data = pair_override[1].exists(next_edge) ? pair_override[1][next_edge] : stream_level[1];
  end

  function automatic void set_level(longint at_edge, bit [15:0] pair);
    level_change[0][at_edge] = pair;
    level_change[1][at_edge] = pair;
  endfunction

  // timestamp of the earlier sample of the pair taken at edge e
  function automatic longint pair_ts(longint at_edge);
    return 2 * (at_edge - edge_zero);
  endfunction

  // rising event on the later sample of the pair taken at edge e
  function automatic longint place_step(longint at_edge);
    pair_override[0][at_edge] = PAIR_STEP;
    return pair_ts(at_edge) + 1;
  endfunction

  // AXI4-Lite master. Inputs change 1 ns after an axi_clk edge and outputs are sampled at the falling edge, so
  // the same write started at the same edge always meets the slave in the same cycles.
  realtime response_ns;
  int response_cycles;
  int plain_response_cycles = -1;

  initial begin
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    response_ns = 0;
  end

  task automatic axi_write_now(bit [11:0] addr, bit [31:0] data);
    bit taken;
    int cycle;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    taken = 0;
    for (cycle = 0; !taken; cycle++) begin
      @(negedge axi_clk);
      taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      @(posedge axi_clk);
      #1;
      if (!taken && cycle > 100) begin
        expect_true($sformatf("write to 0x%h", addr), 0, "address and data taken", "no ready in 100 cycles");
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        return;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    taken = 0;
    for (cycle = 0; !taken; cycle++) begin
      @(negedge axi_clk);
      taken = s_axi_bvalid === 1'b1;
      @(posedge axi_clk);
      if (taken) begin
        response_ns = $realtime;
        response_cycles = cycle;
      end
      #1;
      if (!taken && cycle > 100) begin
        expect_true($sformatf("write to 0x%h", addr), 0, "a write response", "none in 100 cycles");
        break;
      end
    end
    s_axi_bready = 0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    @(posedge axi_clk);
    #1;
    axi_write_now(addr, data);
  endtask

  // start a write 1 ns after smp_clk edge e, which must be an axi_clk edge still to come
  task automatic axi_write_at(longint start_edge, bit [11:0] addr, bit [31:0] data);
    expect_true("write slot", start_edge > last_edge() && start_edge % 2 == 0, $sformatf("edge %0d ahead", start_edge),
                $sformatf("edge %0d already passed", last_edge()));
    wait_edge(start_edge);
    #1;
    axi_write_now(addr, data);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit taken;
    int cycle;
    data = 0;
    @(posedge axi_clk);
    #1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    taken = 0;
    for (cycle = 0; !taken; cycle++) begin
      @(negedge axi_clk);
      taken = s_axi_arready === 1'b1;
      @(posedge axi_clk);
      #1;
      if (!taken && cycle > 100) begin
        expect_true($sformatf("read of 0x%h", addr), 0, "address taken", "no ready in 100 cycles");
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        return;
      end
    end
    s_axi_arvalid = 0;
    taken = 0;
    for (cycle = 0; !taken; cycle++) begin
      @(negedge axi_clk);
      taken = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      @(posedge axi_clk);
      #1;
      if (!taken && cycle > 100) begin
        expect_true($sformatf("read of 0x%h", addr), 0, "read data", "none in 100 cycles");
        break;
      end
    end
    s_axi_rready = 0;
  endtask

  // readout sink, always ready, sampling each rd_clk cycle in its middle
  bit rd_watch;
  realtime rd_edge_ns;
  realtime first_valid_ns;
  bit [63:0] rd_words [$];
  bit rd_lasts [$];

  initial begin
    rd_ready = 1;
    rd_watch = 0;
    first_valid_ns = -1;
    forever begin
      @(posedge rd_clk);
      rd_edge_ns = $realtime;
      #5;
      if (rd_watch && rd_valid === 1'b1) begin
        if (first_valid_ns < 0)
          first_valid_ns = rd_edge_ns;
        rd_words.push_back(rd_data);
        rd_lasts.push_back(rd_last === 1'b1);
      end
    end
  end

  // resets, released 1 ns after an edge of their own clock, within each pin's budget
  task automatic start_design();
    bit [31:0] value;
    int waited;
    wait_cycles(6);
    @(posedge smp_clk);
    #1;
    edge_zero = last_edge() + 3;
    smp_rst_n = 1;
    wait_cycles(3);
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1;
    @(posedge rd_clk);
    #1;
    rd_rst_n = 1;
    value = 32'h30;
    for (waited = 0; value[5:4] != 0 && waited < 400; waited += 16) begin
      wait_cycles(16);
      reg_read(REG_STATUS, value);
    end
    expect_true("reset sequence", value[5:4] == 0, "STATUS.smp_in_reset and rd_in_reset clear",
                $sformatf("STATUS 0x%h after %0d cycles", value, waited));
    reg_read(REG_ID, value);
    expect_hex("ID", 32'h4244_4443, value);
  endtask

  // register shorthands
  task automatic read_value(bit [11:0] addr, output longint value);
    bit [31:0] data;
    reg_read(addr, data);
    value = longint'(data);
  endtask

  task automatic read_trig_ts(output longint ts);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(REG_TRIG_TS_LO, low);
    reg_read(REG_TRIG_TS_HI, high);
    ts = longint'({high[15:0], low});
  endtask

  task automatic read_dir_state(output int head, output int count);
    bit [31:0] value;
    reg_read(REG_DIR_STATE, value);
    head = int'(value[5:0]);
    count = int'(value[14:8]);
  endtask

  task automatic read_entry(int index, output bit [63:0] entry);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_DIR_INDEX, 32'(index));
    // the entry is loaded from the sample domain's directory before the response: the command acts at an
    // axi_clk edge after the write, and the directory's answer is an event that the register side takes at a
    // later one, so the response comes at least two cycles after a plain register write's would
    if (plain_response_cycles >= 0)
      expect_true($sformatf("DIR_INDEX %0d write response", index), response_cycles >= plain_response_cycles + 2,
                  $sformatf("at least 2 axi_clk cycles after a plain write's (%0d)", plain_response_cycles),
                  $sformatf("after %0d cycles", response_cycles));
    reg_read(REG_DIR_LO, low);
    reg_read(REG_DIR_HI, high);
    entry = {high, low};
  endtask

  task automatic apply(string what);
    bit [31:0] value;
    reg_write(REG_CTRL, CMD_APPLY);
    wait_cycles(8);
    reg_read(REG_STATUS, value);
    expect_value({what, ": STATUS.apply_error"}, 0, value[3]);
  endtask

  task automatic wait_armed(string what, int limit_cycles);
    bit [31:0] value;
    int waited;
    value = 0;
    for (waited = 0; !value[0] && waited < limit_cycles; waited += 16) begin
      wait_cycles(16);
      reg_read(REG_STATUS, value);
    end
    expect_true({what, ": trigger armed"}, value[0], "STATUS.armed within the wait",
                $sformatf("STATUS 0x%h after %0d cycles", value, waited));
  endtask

  task automatic wait_entries(int expected, int limit_cycles, output int count);
    int head;
    int waited;
    read_dir_state(head, count);
    for (waited = 0; count < expected && waited < limit_cycles; waited += 32) begin
      wait_cycles(32);
      read_dir_state(head, count);
    end
  endtask

  // rising trigger on stream 0, channels at R = 4 on their own banks
  task automatic configure_capture(int slot_log2, int pre_len, bit pattern);
    reg_write(REG_SLOT_CFG, 32'(slot_log2) | (32'(pre_len) << 16));
    for (int k = 0; k < 4; k++) begin
      reg_write(reg_chan_cfg(k), CHAN_CFG_R4 | (pattern ? CHAN_CFG_PATTERN : 0));
      reg_write(reg_chan_fcw(k), 32'h0800_0000);
      reg_write(reg_chan_banks(k), 32'h300 + 32'(3 * k));
    end
    reg_write(REG_CHAN_ENABLE, 0);
    reg_write(REG_TRIG_LEVEL, LEVEL_EDGE);
    reg_write(REG_TRIG_HOLDOFF, 0);
    reg_write(REG_TRIG_CFG, TRIG_RISING);
    apply("configuration");
  endtask

  // disable every channel and discard every segment
  task automatic restore_idle(string what);
    int head;
    int count;
    int waited;
    reg_write(REG_CHAN_ENABLE, 0);
    apply({what, ", disable"});
    reg_write(REG_CTRL, CMD_DISCARD);
    read_dir_state(head, count);
    for (waited = 0; count != 0 && waited < 400; waited += 16) begin
      wait_cycles(16);
      read_dir_state(head, count);
    end
    expect_value({what, ": directory count after the discard"}, 0, count);
  endtask

  // mark placement in the channel's local samples
  function automatic longint centre_of(longint j);
    return (2 * j + 2) * DECIMATION - 1 - 2 * (DECIMATION - 1) - DECIMATION * (HB_TAPS - 1) / 2;
  endfunction

  function automatic longint mark_output(longint trigger_ts, longint start_ts);
    longint j;
    j = 0;
    while (centre_of(j) < trigger_ts - start_ts)
      j++;
    return j;
  endfunction

  function automatic longint modulo(longint value, longint base);
    return ((value % base) + base) % base;
  endfunction

  // close time, a fixed delay after the last word's last input sample
  function automatic longint close_sample(longint trigger_ts, longint start_ts, int slot_size, int pre_len);
    longint last_word;
    last_word = mark_output(trigger_ts, start_ts) / 2 + slot_size - pre_len - 1;
    return start_ts + 4 * DECIMATION * (last_word + 1) - 1;
  endfunction

  // expected close order, closes of one cycle in channel order
  function automatic void close_order(longint trigger_ts, longint start_ts [4], bit [3:0] mask, int slot_size,
                                      int pre_len, output int order [4], output int length);
    longint at [4];
    int swap;
    length = 0;
    for (int k = 0; k < 4; k++)
      if (mask[k]) begin
        order[length] = k;
        at[k] = close_sample(trigger_ts, start_ts[k], slot_size, pre_len);
        length++;
      end
    for (int i = 0; i < length; i++)
      for (int j = 0; j + 1 < length - i; j++)
        if (at[order[j]] > at[order[j + 1]] || (at[order[j]] == at[order[j + 1]] && order[j] > order[j + 1])) begin
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
  endfunction

  function automatic string order_text(int order [4], int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++)
      text = {text, (i == 0) ? "" : ",", $sformatf("%0d", order[i])};
    return text;
  endfunction

  // entries of one trigger
  task automatic check_group(string what, int head, longint trigger_ts, longint start_ts [4], bit [3:0] mask,
                             int slot_size, int pre_len);
    int order [4];
    int length;
    int seen [4];
    bit [63:0] entry;
    longint mark;
    longint expected_start;
    close_order(trigger_ts, start_ts, mask, slot_size, pre_len, order, length);
    for (int i = 0; i < length; i++) begin
      read_entry((head + i) % 64, entry);
      seen[i] = int'(entry[14:13]);
      mark = mark_output(trigger_ts, start_ts[seen[i]]);
      expected_start = 3 * 512 * seen[i] + modulo(mark / 2 - pre_len, slot_size);
      expect_value($sformatf("%s: entry %0d channel", what, i), order[i], seen[i]);
      expect_value($sformatf("%s: entry %0d timestamp", what, i), trigger_ts, longint'(entry[63:16]));
      expect_value($sformatf("%s: entry %0d (channel %0d) start", what, i, seen[i]), expected_start,
                   longint'(entry[12:0]));
      expect_value($sformatf("%s: entry %0d (channel %0d) mark_pos", what, i, seen[i]), mark % 2, entry[15]);
    end
    $display("%s: entries list channels %s, expected %s", what, order_text(seen, length), order_text(order, length));
  endtask

  // rearm with no channel enabled
  task automatic test_rearm_idle();
    bit [31:0] value;
    longint count_before;
    longint count_after;
    longint refused_before;
    longint refused_after;
    longint first;
    longint last;
    longint ts;
    reg_write(REG_CHAN_ENABLE, 0);
    reg_write(REG_TRIG_LEVEL, LEVEL_EDGE);
    reg_write(REG_TRIG_HOLDOFF, 0);
    reg_write(REG_TRIG_CFG, TRIG_RISING);
    apply("rearm_idle");
    reg_read(REG_STATUS, value);
    expect_hex("rearm_idle: STATUS armed and capture_ready", 32'h3, value & 32'h3);
    for (int spacing = 1; spacing <= 5; spacing++) begin
      read_value(REG_TRIG_COUNT, count_before);
      read_value(REG_TRIG_REFUSED, refused_before);
      first = last_edge() + 8;
      for (int n = 0; n < 40; n++)
        last = place_step(first + n * spacing);
      wait_edge(first + 39 * spacing + 12);
      read_value(REG_TRIG_COUNT, count_after);
      read_value(REG_TRIG_REFUSED, refused_after);
      read_trig_ts(ts);
      $display("rearm_idle k=%0d: TRIG_COUNT +%0d, TRIG_REFUSED +%0d, TRIG_TS %0d (last event %0d)", spacing,
               count_after - count_before, refused_after - refused_before, ts, last);
      expect_value($sformatf("rearm_idle k=%0d: TRIG_COUNT increase", spacing), 40, count_after - count_before);
      expect_value($sformatf("rearm_idle k=%0d: TRIG_REFUSED increase", spacing), 0, refused_after - refused_before);
      expect_value($sformatf("rearm_idle k=%0d: TRIG_TS", spacing), last, ts);
      reg_read(REG_STATUS, value);
      expect_hex($sformatf("rearm_idle k=%0d: STATUS armed and capture_ready after the events", spacing), 32'h3,
                 value & 32'h3);
    end
  endtask

  // event near the action edge of an enabling apply
  int apply_latency;

  task automatic test_rearm_apply();
    bit [31:0] value;
    longint write_edge;
    longint action_edge;
    bit [3:0] masks [2];
    configure_capture(4, 0, 0);

    // action edge calibration
    reg_write(REG_CHAN_ENABLE, 1);
    write_edge = axi_edge_from(last_edge() + 6);
    axi_write_at(write_edge, REG_CTRL, CMD_APPLY);
    wait_cycles(8);
    reg_read(reg_chan_start(0), value);
    action_edge = longint'(value) / 2 + edge_zero - 2;
    apply_latency = int'(action_edge - write_edge);
    $display("rearm_apply: the apply written at edge %0d acts at edge %0d (CH0_START %0d), %0d edges later",
             write_edge, action_edge, value, apply_latency);
    expect_true("rearm_apply: calibration", apply_latency >= 1 && apply_latency <= 40 && apply_latency % 2 == 0,
                "an even action latency of 1 to 40 edges", $sformatf("%0d", apply_latency));
    restore_idle("rearm_apply calibration");

    masks[0] = 4'h1;
    masks[1] = 4'hf;
    foreach (masks[m])
      for (int offset = -8; offset <= 9; offset++)
        rearm_trial(masks[m], offset);
  endtask

  task automatic rearm_trial(bit [3:0] mask, int offset);
    string what;
    bit [31:0] value;
    longint count_before;
    longint refused_before;
    longint count_after;
    longint refused_after;
    longint count_later;
    longint refused_later;
    longint write_edge;
    longint action_edge;
    longint event_edge;
    longint event_ts;
    longint ts;
    longint start_ts [4];
    int channels;
    int head;
    int head_now;
    int count;
    int entries;
    string later;
    what = $sformatf("rearm_apply mask 0x%h d %0d", mask, offset);
    channels = $countones(mask);
    later = "";
    read_value(REG_TRIG_COUNT, count_before);
    read_value(REG_TRIG_REFUSED, refused_before);
    read_dir_state(head, count);
    expect_value({what, ": directory count before the apply"}, 0, count);
    reg_write(REG_CHAN_ENABLE, 32'(mask));

    // event placed ahead of the write, at the calibrated action edge plus d
    write_edge = axi_edge_from(last_edge() + 12);
    action_edge = write_edge + apply_latency;
    event_edge = action_edge + offset;
    event_ts = place_step(event_edge);
    axi_write_at(write_edge, REG_CTRL, CMD_APPLY);
    wait_cycles(8);
    reg_read(REG_STATUS, value);
    expect_value({what, ": STATUS.apply_error"}, 0, value[3]);
    for (int k = 0; k < 4; k++) begin
      start_ts[k] = 0;
      if (mask[k]) begin
        reg_read(reg_chan_start(k), value);
        start_ts[k] = longint'(value);
        expect_value($sformatf("%s: CH%0d_START (action edge %0d)", what, k, action_edge), pair_ts(action_edge + 2),
                     start_ts[k]);
      end
    end
    wait_edge(event_edge + 12);
    read_value(REG_TRIG_COUNT, count_after);
    read_value(REG_TRIG_REFUSED, refused_after);
    read_trig_ts(ts);

    if (offset <= -3) begin
      // decided with no channel or refused, no segment
      expect_value({what, ": TRIG_COUNT increase"}, offset <= -4 ? 1 : 0, count_after - count_before);
      expect_value({what, ": TRIG_REFUSED increase"}, offset <= -4 ? 0 : 1, refused_after - refused_before);
      if (offset <= -4)
        expect_value({what, ": TRIG_TS"}, event_ts, ts);
      wait_cycles(400);
      read_dir_state(head, entries);
      expect_value({what, ": directory count without a segment"}, 0, entries);
      $display("%s: TRIG_COUNT +%0d, TRIG_REFUSED +%0d, TRIG_TS %0d (event %0d), directory count %0d", what,
               count_after - count_before, refused_after - refused_before, ts, event_ts, entries);

      // trigger not stuck
      event_edge = last_edge() + 10;
      event_ts = place_step(event_edge);
      wait_edge(event_edge + 12);
      read_value(REG_TRIG_COUNT, count_later);
      read_value(REG_TRIG_REFUSED, refused_later);
      read_trig_ts(ts);
      expect_value({what, ": later event, TRIG_COUNT increase"}, 1, count_later - count_after);
      expect_value({what, ": later event, TRIG_REFUSED increase"}, 0, refused_later - refused_after);
      expect_value({what, ": later event, TRIG_TS"}, event_ts, ts);
      later = $sformatf(", later event: TRIG_COUNT +%0d, TRIG_REFUSED +%0d,", count_later - count_after,
                        refused_later - refused_after);
    end else begin
      expect_value({what, ": TRIG_COUNT increase"}, 1, count_after - count_before);
      expect_value({what, ": TRIG_REFUSED increase"}, 0, refused_after - refused_before);
      expect_value({what, ": TRIG_TS"}, event_ts, ts);
      $display("%s: TRIG_COUNT +%0d, TRIG_REFUSED +%0d, TRIG_TS %0d (event %0d)", what,
               count_after - count_before, refused_after - refused_before, ts, event_ts);
    end

    // one segment per enabled channel
    wait_entries(channels, 800, entries);
    wait_cycles(64);
    read_dir_state(head_now, entries);
    expect_value({what, ": directory count"}, channels, entries);
    if (entries == channels)
      check_group(what, head, event_ts, start_ts, mask, 16, 0);
    $display("%s%s directory count %0d", what, later, entries);
    restore_idle(what);
  endtask

  // mode changes
  task automatic test_mode_change();
    mode_case("rising at -50 to falling", TRIG_RISING, LEVEL_EDGE, PAIR_MINUS_50, TRIG_FALLING, PAIR_PLUS_50,
              PAIR_MINUS_50, 0);
    mode_case("falling at +50 to rising", TRIG_FALLING, LEVEL_EDGE, PAIR_PLUS_50, TRIG_RISING, PAIR_MINUS_50,
              PAIR_PLUS_50, 0);
    mode_case("rising at -50 to leave 20..80", TRIG_RISING, LEVEL_WINDOW_HIGH, PAIR_MINUS_50, TRIG_LEAVE,
              PAIR_PLUS_50, PAIR_MINUS_50, 0);
    mode_case("falling at +50 to leave -80..-20", TRIG_FALLING, LEVEL_WINDOW_LOW, PAIR_PLUS_50, TRIG_LEAVE,
              PAIR_MINUS_50, PAIR_PLUS_50, 0);
    mode_case("enter 20..80 at +50 to rising", TRIG_ENTER, LEVEL_WINDOW_HIGH, PAIR_PLUS_50, TRIG_RISING,
              PAIR_MINUS_50, PAIR_PLUS_50, 1);
    mode_case("leave -80..-20 at -50 to falling", TRIG_LEAVE, LEVEL_WINDOW_LOW, PAIR_MINUS_50, TRIG_FALLING,
              PAIR_PLUS_50, PAIR_MINUS_50, 0);
  endtask

  // an enter mode enabled inside its window decides on the first sample, since the state bits start from 0
  task automatic mode_case(string name, bit [31:0] first_mode, bit [31:0] level, bit [15:0] steady,
                           bit [31:0] second_mode, bit [15:0] away, bit [15:0] crossing, int enable_decisions);
    string what;
    bit [31:0] value;
    longint count_disabled;
    longint count_first;
    longint count_changed;
    longint count_crossed;
    longint refused_before;
    longint refused_after;
    longint crossing_edge;
    longint crossing_ts;
    longint ts;
    what = {"mode_change ", name};
    reg_write(REG_TRIG_CFG, 0);
    apply({what, ", disable"});
    set_level(last_edge() + 2, steady);
    wait_cycles(8);
    read_value(REG_TRIG_COUNT, count_disabled);
    read_value(REG_TRIG_REFUSED, refused_before);
    reg_write(REG_TRIG_LEVEL, level);
    reg_write(REG_TRIG_HOLDOFF, 0);
    reg_write(REG_TRIG_CFG, first_mode);
    reg_write(REG_CTRL, CMD_APPLY);
    wait_cycles(30);
    read_value(REG_TRIG_COUNT, count_first);
    expect_value({what, ": decisions on enabling the first mode"}, enable_decisions, count_first - count_disabled);

    reg_write(REG_TRIG_CFG, second_mode);
    reg_write(REG_CTRL, CMD_APPLY);
    wait_cycles(40);
    read_value(REG_TRIG_COUNT, count_changed);
    expect_value({what, ": TRIG_COUNT 40 cycles after the change"}, count_first, count_changed);

    // crossing of the new mode
    crossing_edge = last_edge() + 16;
    set_level(crossing_edge - 8, away);
    set_level(crossing_edge, crossing);
    crossing_ts = pair_ts(crossing_edge);
    wait_edge(crossing_edge + 12);
    read_value(REG_TRIG_COUNT, count_crossed);
    read_value(REG_TRIG_REFUSED, refused_after);
    read_trig_ts(ts);
    reg_read(REG_STATUS, value);
    expect_value({what, ": TRIG_COUNT after the crossing"}, count_first + 1, count_crossed);
    expect_value({what, ": TRIG_TS of the crossing"}, crossing_ts, ts);
    expect_value({what, ": TRIG_REFUSED increase"}, 0, refused_after - refused_before);
    expect_value({what, ": STATUS.apply_error"}, 0, value[3]);
    $display("%s: N = %0d, %0d after the change, %0d after the crossing (TRIG_TS %0d, crossing %0d), TRIG_REFUSED +%0d",
             what, count_first, count_changed, count_crossed, ts, crossing_ts, refused_after - refused_before);
  endtask

  // close order
  task automatic test_close_order();
    bit [31:0] value;
    longint start_ts [4];
    longint first_edge;
    longint second_edge;
    configure_capture(5, 4, 0);

    // a plain write's response time, against which the directory window's writes are judged
    reg_read(REG_TRIG_HOLDOFF, value);
    reg_write(REG_TRIG_HOLDOFF, value);
    plain_response_cycles = response_cycles;

    // one apply for all channels
    reg_write(REG_CHAN_ENABLE, 32'hf);
    apply("close_order one apply");
    for (int k = 0; k < 4; k++) begin
      reg_read(reg_chan_start(k), value);
      start_ts[k] = longint'(value);
    end
    expect_true("close_order one apply: start timestamps", start_ts[0] == start_ts[1] && start_ts[1] == start_ts[2] &&
                start_ts[2] == start_ts[3], "one n0 for all channels",
                $sformatf("%0d %0d %0d %0d", start_ts[0], start_ts[1], start_ts[2], start_ts[3]));
    close_case("close_order one apply", start_ts, "0,1,2,3");
    restore_idle("close_order one apply");

    // channels 1 to 3, then channel 0 two cycles later in the word period
    reg_write(REG_CHAN_ENABLE, 32'he);
    first_edge = axi_edge_from(last_edge() + 4);
    axi_write_at(first_edge, REG_CTRL, CMD_APPLY);
    reg_write(REG_CHAN_ENABLE, 32'hf);
    second_edge = first_edge + 2;
    while (second_edge < last_edge() + 4)
      second_edge += 2 * DECIMATION;
    axi_write_at(second_edge, REG_CTRL, CMD_APPLY);
    wait_cycles(8);
    reg_read(REG_STATUS, value);
    expect_value("close_order two applies: STATUS.apply_error", 0, value[3]);
    for (int k = 0; k < 4; k++) begin
      reg_read(reg_chan_start(k), value);
      start_ts[k] = longint'(value);
    end
    expect_true("close_order two applies: start timestamps",
                start_ts[1] == start_ts[2] && start_ts[2] == start_ts[3] &&
                modulo(start_ts[0] - start_ts[1], 4 * DECIMATION) == 4,
                "channels 1 to 3 together, channel 0 four samples later in the word period",
                $sformatf("%0d %0d %0d %0d", start_ts[0], start_ts[1], start_ts[2], start_ts[3]));
    $display("close_order two applies: applies written at edges %0d and %0d, start timestamps %0d %0d %0d %0d",
             first_edge, second_edge, start_ts[0], start_ts[1], start_ts[2], start_ts[3]);
    close_case("close_order two applies", start_ts, "1,2,3,0");
  endtask

  // the event is placed where the expected order holds for the trigger sample and both neighbouring pairs
  task automatic close_case(string what, longint start_ts [4], string wanted);
    int order [4];
    int length;
    bit found;
    int head;
    int count;
    longint event_edge;
    longint event_ts;
    longint ts;
    wait_armed(what, 2000);
    read_dir_state(head, count);
    found = 0;
    for (event_edge = last_edge() + 10; !found && event_edge < last_edge() + 200; event_edge++) begin
      found = 1;
      for (int shift = -1; shift <= 1; shift++) begin
        close_order(pair_ts(event_edge + shift) + 1, start_ts, 4'hf, 32, 4, order, length);
        found &= order_text(order, length) == wanted;
      end
    end
    event_edge--;
    expect_true({what, ": event placement"}, found, {"an event edge giving order ", wanted}, "none in 200 edges");
    event_ts = place_step(event_edge);
    wait_edge(event_edge + 12);
    read_trig_ts(ts);
    expect_value({what, ": TRIG_TS"}, event_ts, ts);
    wait_entries(count + 4, 1200, count);
    expect_value({what, ": directory count"}, 4, count);
    if (count >= 4)
      check_group(what, head, event_ts, start_ts, 4'hf, 32, 4);
  endtask

  // rd_start response to first rd_valid
  task automatic test_readout_latency();
    bit [31:0] value;
    bit [63:0] entry;
    longint start_ts [4];
    longint event_edge;
    longint event_ts;
    longint mark;
    int head;
    int count;
    int latency_ns;
    configure_capture(4, 0, 1);
    reg_write(REG_CHAN_ENABLE, 32'h1);
    apply("readout_latency");
    reg_read(reg_chan_start(0), value);
    start_ts[0] = longint'(value);
    wait_armed("readout_latency", 2000);
    read_dir_state(head, count);
    event_edge = last_edge() + 10;
    event_ts = place_step(event_edge);
    wait_entries(1, 1200, count);
    expect_value("readout_latency: directory count", 1, count);
    check_group("readout_latency", head, event_ts, start_ts, 4'h1, 16, 0);

    // one segment of 16 words, released at the end
    reg_write(REG_RD_START, 0);
    reg_write(REG_RD_RELEASE, 0);
    for (int l = 0; l < 4; l++) begin
      reg_write(reg_rd_bound(l), 0);
      reg_write(reg_rd_stride(l), 0);
    end
    reg_write(reg_rd_bound(4), 15);
    reg_write(reg_rd_stride(4), 1);
    rd_words.delete();
    rd_lasts.delete();
    first_valid_ns = -1;
    rd_watch = 1;
    reg_write(REG_CTRL, CMD_RD_START);
    wait_cycles(600);
    rd_watch = 0;
    latency_ns = $rtoi(first_valid_ns - response_ns + 0.5);
    $display("readout_latency: response at %0.3f ns, first rd_valid at %0.3f ns", response_ns, first_valid_ns);
    $display("FIGURE rd_first_word_ns %0d", latency_ns);
    expect_true("readout_latency: first rd_valid after the rd_start response", first_valid_ns > response_ns &&
                latency_ns < 1000, "within 1 us", $sformatf("%0d ns", latency_ns));

    // pattern words, oldest first
    mark = mark_output(event_ts, start_ts[0]) / 2;
    expect_value("readout_latency: words", 16, rd_words.size());
    for (int i = 0; i < rd_words.size() && i < 16; i++) begin
      expect_hex($sformatf("readout_latency: word %0d", i), mark + i, rd_words[i]);
      expect_value($sformatf("readout_latency: rd_last on word %0d", i), i == 15, rd_lasts[i]);
    end
    reg_read(REG_RD_STATUS, value);
    expect_hex("readout_latency: RD_STATUS busy, done, error, abandoned", 32'h2, value & 32'hf);
    read_dir_state(head, count);
    expect_value("readout_latency: directory count after the program", 0, count);
  endtask

  // bench top
  initial begin
    smp_rst_n = 0;
    axi_rst_n = 0;
    rd_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    #1;
    start_design();
    case (test_name)
      "rearm_idle": test_rearm_idle();
      "rearm_apply": test_rearm_apply();
      "mode_change": test_mode_change();
      "close_order": test_close_order();
      "readout_latency": test_readout_latency();
      default: expect_true("test name", 0, "rearm_idle, rearm_apply, mode_change, close_order or readout_latency",
                           test_name);
    endcase
    $display("%s at %0.3f ns: %0d checks, %0d failed", test_name, period_ns, checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #1_000_000;
    $display("watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
