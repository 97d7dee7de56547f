module burgas_ddc_tb;

  import channel_model_pkg::*;
  import capture_model_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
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

  localparam int CMD_APPLY = 1;
  localparam int CMD_RD_START = 2;
  localparam int CMD_RD_ABORT = 4;
  localparam int CMD_FORCE = 8;
  localparam int CMD_DISCARD = 16;

  localparam int IRQ_SEG_CLOSED = 1;
  localparam int IRQ_RD_DONE = 2;
  localparam int IRQ_RD_ERROR = 4;
  localparam int IRQ_APPLY_ERROR = 8;
  localparam int IRQ_RD_ABANDONED = 16;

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

  function automatic bit [11:0] reg_chan_status(int k);
    return 12'h0c0 + 12'(4 * k);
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

  // run settings
  string test_name;
  real period_ns;
  real rd_phase_ns;
  int errors;
  int fail_limit;
  int taps;
  int coeff [];

  function automatic void fail(string message);
    errors++;
    if (errors <= fail_limit)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int name_hash(string text);
    int hash;
    hash = 7;
    for (int i = 0; i < text.len(); i++)
      hash = (hash * 31 + int'(text[i])) % 100003;
    return hash;
  endfunction

  bit verbose;

  initial begin
    errors = 0;
    if (!$value$plusargs("fail_limit=%d", fail_limit))
      fail_limit = 30;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    rd_phase_ns = 0.137 + 0.093 * (name_hash(test_name) % 97);
    taps = hb_coeff_pkg::HB_TAPS_DEFAULT;
    coeff = new[taps];
    for (int i = 0; i < taps; i++)
      coeff[i] = int'(hb_coeff_pkg::hb_coeff(taps, i));
  end

  // clocks: axi_clk toggles on every smp_clk rise so that its rising edges coincide with smp_clk's. The time of
  // each rising edge is noted before the edge, so that every process woken by the edge sees it.
  realtime axi_rise_ns;
  realtime rd_rise_ns;

  initial begin
    smp_clk = 0;
    axi_clk = 0;
    axi_rise_ns = 0;
    #1;
    forever begin
      #(period_ns / 2.0);
      if (!axi_clk)
        axi_rise_ns = $realtime;
      smp_clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      smp_clk = 0;
    end
  end

  initial begin
    rd_clk = 0;
    rd_rise_ns = 0;
    #1;
    #(rd_phase_ns);
    forever begin
      #5.0;
      if (!rd_clk)
        rd_rise_ns = $realtime;
      rd_clk = !rd_clk;
    end
  end

  // stimulus generator, one 8-bit sample stream per ADC input
  localparam int WAVE_LEVEL = 0;
  localparam int WAVE_NOISE = 1;
  localparam int WAVE_TONE = 2;
  localparam int WAVE_SQUARE = 3;

  int wave_kind [2];
  int wave_level [2];
  int wave_amplitude [2];
  int wave_low [2];
  int wave_high [2];
  int wave_half_period [2];
  real wave_step [2];
  bit [31:0] noise_state [2];
  bit [15:0] pair_override [2][longint];

  adc_record record;
  longint smp_edges;

  function automatic int clamp8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int next_noise(int stream, int amplitude);
    bit [31:0] x;
    x = noise_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    noise_state[stream] = x;
    if (amplitude == 0)
      return 0;
    return int'(x % (2 * amplitude + 1)) - amplitude;
  endfunction

  function automatic int wave_sample(int stream, longint count);
    case (wave_kind[stream])
      WAVE_NOISE: return clamp8(wave_level[stream] + next_noise(stream, wave_amplitude[stream]));
      WAVE_TONE: return clamp8(wave_level[stream] + int'($floor(wave_amplitude[stream] * $sin(wave_step[stream] * count) + 0.5))
                               + next_noise(stream, 6));
      WAVE_SQUARE: return ((count / wave_half_period[stream]) % 2) ? wave_high[stream] : wave_low[stream];
      default: return clamp8(wave_level[stream]);
    endcase
  endfunction

  function automatic bit [15:0] next_pair(int stream, longint edge_index);
    int early;
    int late;
    if (pair_override[stream].exists(edge_index))
      return pair_override[stream][edge_index];
    early = wave_sample(stream, 2 * edge_index);
    late = wave_sample(stream, 2 * edge_index + 1);
    return {8'(late), 8'(early)};
  endfunction

  initial begin
    record = new();
    smp_edges = 0;
    for (int s = 0; s < 2; s++) begin
      wave_kind[s] = WAVE_LEVEL;
      wave_level[s] = 0;
      wave_amplitude[s] = 0;
      wave_low[s] = 0;
      wave_high[s] = 0;
      wave_half_period[s] = 1;
      wave_step[s] = 0.0;
      noise_state[s] = 32'h1234_5678 + 32'(s * 7919);
    end
    adc0_data = 0;
    adc1_data = 0;
  end

  always @(negedge smp_clk) begin
    adc0_data = next_pair(0, smp_edges);
    adc1_data = next_pair(1, smp_edges);
  end

  longint seg_clear_ts = -1;

  // trigger model and event record
  trigger_model trig;
  bit [1:0] pair_events [longint];
  longint event_pairs [$];
  bit exact_trigger;
  longint exact_count;
  longint exact_ts;
  longint exact_holdoff_end;
  bit smp_running;

  initial begin
    trig = new();
    trig.enable = 0;
    exact_trigger = 0;
    exact_count = 0;
    exact_ts = 0;
    exact_holdoff_end = -1;
    smp_running = 0;
  end

  function automatic longint now_ts();
    return 2 * (smp_edges - record.edge_zero);
  endfunction

  always @(posedge smp_clk) begin
    longint edge_index;
    longint ts;
    bit [15:0] pair;
    bit first;
    bit second;
    record.push(adc0_data, adc1_data);
    edge_index = smp_edges;
    smp_edges++;
    smp_running = smp_rst_n === 1'b1 && record.edge_zero >= 0 && edge_index >= record.edge_zero;
    if (smp_running && trig.enable) begin
      ts = 2 * (edge_index - record.edge_zero);
      pair = record.pair_at(int'(trig.source), edge_index);
      first = trig.step(int'($signed(pair[7:0])));
      second = trig.step(int'($signed(pair[15:8])));
      if (first || second) begin
        pair_events[ts] = {second, first};
        event_pairs.push_back(ts);
        if (exact_trigger) begin
          if (first && ts >= exact_holdoff_end) begin
            exact_count++;
            exact_ts = ts;
            exact_holdoff_end = ts + trig.holdoff;
          end else if (second && ts + 1 >= exact_holdoff_end) begin
            exact_count++;
            exact_ts = ts + 1;
            exact_holdoff_end = ts + 1 + trig.holdoff;
          end
        end
      end
    end
  end

  task automatic wait_smp(int cycles);
    repeat (cycles) @(posedge smp_clk);
  endtask

  task automatic wait_ts(longint ts);
    while (now_ts() < ts)
      @(posedge smp_clk);
  endtask

  // readout sink
  int rd_ready_mode;
  int rd_ready_percent;
  longint expect_entry [$];
  int expect_offset [$];
  bit expect_last [$];
  longint rd_transfers;
  int rd_lasts;
  int rd_mismatches;
  bit rd_figure_window;
  longint rd_figure_cycles;
  longint rd_figure_words;
  bit rd_program_open;
  bit rd_steady;
  bit rd_aborted;
  longint rd_program_taken;
  int rd_reset_edges;
  int smp_reset_rd_edges;
  int smp_reset_edges;
  int axi_reset_edges;
  bit reset_started;

  // outputs are judged once every domain's first reset has acted
  bit edge_check;

  initial begin
    rd_ready_mode = 0;
    rd_ready_percent = 100;
    rd_transfers = 0;
    rd_lasts = 0;
    rd_mismatches = 0;
    rd_figure_window = 0;
    rd_figure_cycles = 0;
    rd_figure_words = 0;
    rd_program_open = 0;
    rd_steady = 0;
    rd_aborted = 0;
    rd_program_taken = 0;
    rd_reset_edges = 0;
    smp_reset_rd_edges = 0;
    smp_reset_edges = 0;
    axi_reset_edges = 0;
    reset_started = 0;
    edge_check = 0;
  end

  function automatic bit [63:0] expected_word(longint entry, int offset);
    segment_entry e;
    if (entry >= dir_list.size()) begin
      fail($sformatf("readout word from directory entry %0d, which no decision the bench saw has made", entry));
      return '0;
    end
    e = dir_list[entry];
    return e.model.word(e.first_word + offset);
  endfunction

  // words compared among the first after an enable, and compared samples clamped at -32768
  int early_word_limit;
  int early_words [4];
  int low_clamps;

  initial begin
    early_word_limit = 0;
    low_clamps = 0;
    for (int k = 0; k < 4; k++)
      early_words[k] = 0;
  end

  function automatic void note_compared_word(longint entry, int offset, bit [63:0] data);
    segment_entry e;
    e = dir_list[entry];
    if (e.first_word + offset < early_word_limit)
      early_words[e.chan]++;
    if (!e.model.pattern)
      for (int half = 0; half < 4; half++)
        if (data[16 * half +: 16] == 16'h8000)
          low_clamps++;
  endfunction

  function automatic void drop_expectations();
    rd_steady = 0;
    expect_entry.delete();
    expect_offset.delete();
    expect_last.delete();
  endfunction

  initial begin : readout_sink
    bit stalled;
    bit [63:0] held_data;
    bit held_last;
    bit was_reset;
    bit [63:0] expected;
    stalled = 0;
    held_data = 0;
    held_last = 0;
    rd_ready = 0;
    forever begin
      @(posedge rd_clk);

      // rd_clk edges with rd_rst_n low, and since the sample domain entered reset
      rd_reset_edges = rd_rst_n !== 1'b1 ? rd_reset_edges + 1 : 0;
      smp_reset_rd_edges = smp_reset_edges >= 2 ? smp_reset_rd_edges + 1 : 0;
      #1;
      case (rd_ready_mode)
        0: rd_ready = 1;
        1: rd_ready = $urandom_range(99) < rd_ready_percent;
        default: rd_ready = 0;
      endcase
      #5;
      if (!edge_check)
        continue;
      was_reset = rd_rst_n !== 1'b1 || smp_rst_n !== 1'b1 || rd_reset_edges > 0 || smp_reset_edges > 0;

      // the read side holds rd_valid low from the second rd_clk edge after rd_rst_n falls, and from the second
      // after the sample domain entered reset, one more where the two clocks' edges nearly coincide
      if (rd_reset_edges >= 2 && rd_valid !== 1'b0)
        fail($sformatf("rd_valid high %0d rd_clk edges after rd_rst_n fell", rd_reset_edges));
      if (smp_reset_rd_edges >= 3 && rd_valid !== 1'b0)
        fail($sformatf("rd_valid high %0d rd_clk edges after the sample domain entered reset", smp_reset_rd_edges));
      if (stalled && !was_reset) begin
        if (rd_valid !== 1'b1)
          fail("rd_valid dropped before the word was taken");
        else if (rd_data !== held_data || rd_last !== held_last)
          fail($sformatf("rd_data/rd_last changed while stalled: %h/%0d then %h/%0d", held_data, held_last,
                         rd_data, rd_last));
      end
      if (rd_program_open && !rd_figure_window && rd_valid === 1'b1)
        rd_figure_window = 1;

      // a program over closed segments streams without a gap once its first word is out
      if (rd_steady && rd_program_taken > 0 && expect_entry.size() > 0 && rd_ready && !was_reset &&
          rd_valid !== 1'b1)
        fail($sformatf("readout gap with rd_ready high after %0d words of a program over closed segments, %0d to go",
                       rd_program_taken, expect_entry.size()));
      if (rd_figure_window && rd_ready)
        rd_figure_cycles++;
      if (rd_valid === 1'b1 && rd_ready) begin
        rd_transfers++;
        if (rd_figure_window)
          rd_figure_words++;
        rd_program_taken++;
        if (expect_entry.size() == 0) begin
          fail($sformatf("unexpected readout word %h last %0d", rd_data, rd_last));
          rd_mismatches++;
        end else begin
          expected = expected_word(expect_entry[0], expect_offset[0]);
          if (rd_data !== expected || rd_last !== expect_last[0]) begin
            fail($sformatf("readout word %0d (entry %0d offset %0d): expected %h last %0d, seen %h last %0d",
                           rd_transfers - 1, expect_entry[0], expect_offset[0], expected, expect_last[0], rd_data,
                           rd_last));
            rd_mismatches++;
          end else
            note_compared_word(expect_entry[0], expect_offset[0], rd_data);
          void'(expect_entry.pop_front());
          void'(expect_offset.pop_front());
          void'(expect_last.pop_front());
        end
        if (rd_last === 1'b1 && rd_aborted)
          fail("rd_last sent after an abort");
        if (rd_last === 1'b1) begin
          rd_lasts++;
          rd_figure_window = 0;
          rd_program_open = 0;
          rd_steady = 0;
        end
      end
      stalled = rd_valid === 1'b1 && !rd_ready;
      held_data = rd_data;
      held_last = rd_last;
    end
  end

  // AXI monitor
  int writes_open;
  int reads_open;
  bit [4:0] irq_enable_model;
  bit [4:0] irq_seen;
  int irq_stable_cycles;

  initial begin
    writes_open = 0;
    reads_open = 0;
    irq_enable_model = 0;
    irq_seen = 0;
    irq_stable_cycles = 0;
  end

  initial begin : axi_monitor
    bit b_stalled;
    bit r_stalled;
    bit [1:0] held_bresp;
    bit [31:0] held_rdata;
    bit [1:0] held_rresp;
    bit aw_shake;
    bit w_shake;
    b_stalled = 0;
    r_stalled = 0;
    held_bresp = 0;
    held_rdata = 0;
    held_rresp = 0;
    forever begin
      @(posedge axi_clk);
      axi_reset_edges = axi_rst_n !== 1'b1 ? axi_reset_edges + 1 : 0;
      #10;
      if (!reset_started)
        continue;

      // the AXI domain enters reset at the second axi_clk edge after the pin falls
      if (axi_reset_edges >= 2) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
            s_axi_rvalid !== 1'b0)
          fail($sformatf("AXI ready or valid high %0d axi_clk edges after axi_rst_n fell", axi_reset_edges));
        if (irq !== 1'b0)
          fail($sformatf("irq high %0d axi_clk edges after axi_rst_n fell", axi_reset_edges));
      end
      if (axi_rst_n !== 1'b1) begin
        writes_open = 0;
        reads_open = 0;
        b_stalled = 0;
        r_stalled = 0;
        irq_stable_cycles = 0;
        continue;
      end
      if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("write response changed before it was taken");
      if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp))
        fail($sformatf("read data changed before it was taken: %h then %h", held_rdata, s_axi_rdata));
      if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
        fail("write response not OKAY");
      if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00)
        fail("read response not OKAY");
      if (s_axi_bvalid === 1'b1 && writes_open == 0)
        fail("write response without a write");
      if (s_axi_rvalid === 1'b1 && reads_open == 0)
        fail("read response without a read");
      aw_shake = s_axi_awvalid && s_axi_awready === 1'b1;
      w_shake = s_axi_wvalid && s_axi_wready === 1'b1;
      if (aw_shake != w_shake)
        fail("write address and data taken in different cycles");
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        writes_open--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        reads_open--;
      if (w_shake)
        writes_open++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        reads_open++;
      if (writes_open > 1 || reads_open > 1)
        fail("more than one transfer taken at a time");
      b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
      held_bresp = s_axi_bresp;
      held_rdata = s_axi_rdata;
      held_rresp = s_axi_rresp;

      // irq follows what software has seen
      irq_stable_cycles++;
      if (irq_stable_cycles >= 3) begin
        if (irq_enable_model == 0 && irq !== 1'b0)
          fail("irq high with every interrupt disabled");
        if ((irq_seen & irq_enable_model) != 0 && irq !== 1'b1)
          fail("irq low with an enabled interrupt pending");
      end
    end
  end

  always @(posedge smp_clk)
    smp_reset_edges = smp_rst_n !== 1'b1 ? smp_reset_edges + 1 : 0;

  // every output changes only just after a rising edge of its own clock, in reset as in operation
  always @(s_axi_awready or s_axi_wready or s_axi_bresp or s_axi_bvalid or s_axi_arready or s_axi_rdata or
           s_axi_rresp or s_axi_rvalid or irq)
    if (edge_check && $realtime - axi_rise_ns > 0.5)
      fail($sformatf("an AXI output or irq changed %0.3f ns after the last axi_clk edge", $realtime - axi_rise_ns));

  always @(rd_data or rd_valid or rd_last)
    if (edge_check && $realtime - rd_rise_ns > 0.5)
      fail($sformatf("rd_data, rd_valid or rd_last changed %0.3f ns after the last rd_clk edge",
                     $realtime - rd_rise_ns));

  // AXI master
  bit axi_lost;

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
    axi_lost = 0;
  end

  task automatic axi_cycle();
    @(posedge axi_clk);
    #1;
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf, int order = -1);
    bit aw_done;
    bit w_done;
    bit aw_next;
    bit w_next;
    int cycle;
    int delay;
    int lead;
    if (order < 0)
      order = $urandom_range(2);
    lead = $urandom_range(1, 3);
    aw_done = 0;
    w_done = 0;
    axi_lost = 0;
    axi_cycle();
    for (cycle = 0; !(aw_done && w_done); cycle++) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_awvalid = !aw_done && !(order == 2 && cycle < lead);
      s_axi_wvalid = !w_done && !(order == 1 && cycle < lead);
      #9;
      aw_next = aw_done || (s_axi_awvalid && s_axi_awready === 1'b1);
      w_next = w_done || (s_axi_wvalid && s_axi_wready === 1'b1);
      axi_cycle();
      aw_done = aw_next;
      w_done = w_next;
      if (axi_rst_n !== 1'b1 || cycle > 200) begin
        if (axi_rst_n === 1'b1)
          fail($sformatf("write to %h not taken", addr));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        axi_lost = 1;
        return;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    delay = $urandom_range(3) == 0 ? $urandom_range(1, 3) : 0;
    for (cycle = 0; ; cycle++) begin
      s_axi_bready = cycle >= delay;
      #9;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        axi_cycle();
        s_axi_bready = 0;
        return;
      end
      axi_cycle();
      if (axi_rst_n !== 1'b1 || cycle > 200) begin
        if (axi_rst_n === 1'b1)
          fail($sformatf("no write response for %h", addr));
        s_axi_bready = 0;
        axi_lost = 1;
        return;
      end
    end
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
    int cycle;
    int delay;
    bit taken;
    data = 0;
    axi_lost = 0;
    axi_cycle();
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    for (cycle = 0; ; cycle++) begin
      #9;
      taken = s_axi_arready === 1'b1;
      axi_cycle();
      if (taken)
        break;
      if (axi_rst_n !== 1'b1 || cycle > 200) begin
        if (axi_rst_n === 1'b1)
          fail($sformatf("read of %h not taken", addr));
        s_axi_arvalid = 0;
        axi_lost = 1;
        return;
      end
    end
    s_axi_arvalid = 0;
    delay = $urandom_range(3) == 0 ? $urandom_range(1, 3) : 0;
    for (cycle = 0; ; cycle++) begin
      s_axi_rready = cycle >= delay;
      #9;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        axi_cycle();
        s_axi_rready = 0;
        return;
      end
      axi_cycle();
      if (axi_rst_n !== 1'b1 || cycle > 200) begin
        if (axi_rst_n === 1'b1)
          fail($sformatf("no read data for %h", addr));
        s_axi_rready = 0;
        axi_lost = 1;
        return;
      end
    end
  endtask

  // register model
  bit [31:0] staging [bit [11:0]];
  bit [31:0] shadow [bit [11:0]];

  function automatic bit [31:0] staging_mask(bit [11:0] addr);
    if (addr == REG_CHAN_ENABLE)
      return 32'h0000_000f;
    if (addr == REG_SLOT_CFG)
      return 32'h01ff_000f;
    if (addr == REG_TRIG_CFG)
      return 32'h0000_000f;
    if (addr == REG_TRIG_LEVEL || addr == REG_TRIG_HOLDOFF)
      return 32'hffff_ffff;
    if (addr == REG_IRQ_ENABLE)
      return 32'h0000_001f;
    if (addr == REG_DIR_INDEX)
      return 32'h0000_003f;
    if (addr == REG_RD_START)
      return 32'h0000_ffff;
    if (addr == REG_RD_RELEASE)
      return 32'h0000_0007;
    for (int l = 0; l < 5; l++)
      if (addr == reg_rd_bound(l) || addr == reg_rd_stride(l))
        return 32'h0000_ffff;
    for (int k = 0; k < 4; k++) begin
      if (addr == reg_chan_cfg(k))
        return 32'h001f_3f03;
      if (addr == reg_chan_fcw(k))
        return 32'hffff_ffff;
      if (addr == reg_chan_banks(k))
        return 32'h0000_0f0f;
    end
    return 0;
  endfunction

  function automatic bit is_program_reg(bit [11:0] addr);
    return addr >= REG_RD_START && addr < REG_RD_STATUS;
  endfunction

  function automatic void staging_defaults();
    staging.delete();
    staging[REG_CHAN_ENABLE] = 0;
    staging[REG_SLOT_CFG] = 32'h9;
    staging[REG_TRIG_CFG] = 0;
    staging[REG_TRIG_LEVEL] = 0;
    staging[REG_TRIG_HOLDOFF] = 0;
    staging[REG_IRQ_ENABLE] = 0;
    staging[REG_DIR_INDEX] = 0;
    staging[REG_RD_START] = 0;
    staging[REG_RD_RELEASE] = 0;
    for (int l = 0; l < 5; l++) begin
      staging[reg_rd_bound(l)] = 0;
      staging[reg_rd_stride(l)] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      staging[reg_chan_cfg(k)] = 32'h300;
      staging[reg_chan_fcw(k)] = 0;
      staging[reg_chan_banks(k)] = 32'h300 + 32'(3 * k);
    end
    irq_enable_model = 0;
    irq_seen = 0;
  endfunction

  function automatic void shadow_defaults();
    shadow.delete();
    foreach (staging[addr])
      if (!is_program_reg(addr) && addr != REG_IRQ_ENABLE && addr != REG_DIR_INDEX)
        shadow[addr] = 0;
    shadow[REG_SLOT_CFG] = 32'h9;
    for (int k = 0; k < 4; k++) begin
      shadow[reg_chan_cfg(k)] = 32'h300;
      shadow[reg_chan_banks(k)] = 32'h300 + 32'(3 * k);
    end
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic reg_write_body(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf, int order = -1);
    bit [31:0] mask;
    if (addr == REG_IRQ_ENABLE && strb[0]) begin
      irq_enable_model &= data[4:0];
      irq_stable_cycles = 0;
    end
    if (addr == REG_IRQ_STATUS && strb[0]) begin
      irq_seen &= ~data[4:0];
      irq_stable_cycles = 0;
    end
    axi_write(addr, data, strb, order);
    if (axi_lost)
      return;
    if (addr == REG_IRQ_STATUS && strb[0] && data[0])
      seg_clear_ts = now_ts();
    mask = staging_mask(addr);
    if (mask != 0) begin
      mask &= strobe_mask(strb);
      staging[addr] = (staging[addr] & ~mask) | (data & mask);
    end
    if (addr == REG_IRQ_ENABLE) begin
      irq_enable_model = staging[addr][4:0];
      irq_stable_cycles = 0;
    end
    if (addr == REG_IRQ_STATUS && strb[0]) begin
      irq_seen &= ~data[4:0];
      irq_stable_cycles = 0;
    end
  endtask

  task automatic reg_read_body(bit [11:0] addr, output bit [31:0] data);
    axi_read(addr, data);
    if (addr == REG_IRQ_STATUS && !axi_lost) begin
      irq_seen |= data[4:0];
      irq_stable_cycles = 0;
    end
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic staging_check(string what);
    foreach (staging[addr])
      reg_expect(addr, staging[addr], 32'hffff_ffff, what);
  endtask

  // channel and capture model
  channel_model chan [4];
  bit [3:0] live;
  longint chan_n0 [4];
  int cap_slot [4];
  bit cap_waited [4];
  int cap_used [4];
  longint cap_pass_start [4];
  bit cap_pass_known [4];
  int slot_log2;
  int slot_size;
  int pre_len;
  segment_entry dir_list [$];
  longint dir_head;
  longint dir_verified;
  longint decisions [$];
  longint decision_seen;
  int groups_closed_unseen;
  longint force_window_low;
  longint force_window_high;

  longint forced_events;

  initial begin
    forced_events = 0;
    live = 0;
    dir_head = 0;
    dir_verified = 0;
    decision_seen = 0;
    groups_closed_unseen = 0;
    force_window_low = -1;
    force_window_high = -1;
  end

  function automatic int bank_first(int k);
    return int'(shadow[reg_chan_banks(k)][3:0]);
  endfunction

  function automatic int bank_count(int k);
    return int'(shadow[reg_chan_banks(k)][11:8]);
  endfunction

  function automatic int n_slots(int k);
    return bank_count(k) * 512 / slot_size;
  endfunction

  function automatic int modulo(longint value, longint base);
    longint result;
    result = value % base;
    if (result < 0)
      result += base;
    return int'(result);
  endfunction

  // last timestamp that the closing of entry e depends on
  function automatic longint close_ts(segment_entry e);
    return e.model.n0 + e.model.last_sample_of_word(e.first_word + e.slot_size - 1);
  endfunction

  function automatic bit entry_closed(segment_entry e, longint margin = 600);
    return now_ts() > close_ts(e) + margin;
  endfunction

  // a channel enabled again since the decision starts its ring afresh and no longer delays the rearm
  function automatic longint rearm_bound(longint ts);
    longint bound;
    longint w_close;
    bound = -1;
    foreach (dir_list[i])
      if (dir_list[i].ts == ts && live[dir_list[i].chan] && chan[dir_list[i].chan] == dir_list[i].model) begin
        w_close = dir_list[i].first_word + dir_list[i].slot_size - 1;
        if (dir_list[i].model.n0 + dir_list[i].model.last_sample_of_word(w_close + pre_len) > bound)
          bound = dir_list[i].model.n0 + dir_list[i].model.last_sample_of_word(w_close + pre_len);
      end
    return bound;
  endfunction

  function automatic void predict_entries(longint ts);
    segment_entry group [$];
    segment_entry e;
    longint j;
    longint w_mark;
    for (int k = 0; k < 4; k++) begin

      // a channel started after the decision's sample never received it, although the bench may note the
      // decision only after the apply
      if (!live[k] || ts < chan_n0[k])
        continue;
      e = new();
      e.model = chan[k];
      e.chan = k;
      e.ts = ts;
      j = chan[k].mark_output(ts);
      w_mark = j / 2;
      e.mark_pos = int'(j % 2);
      e.first_word = w_mark - pre_len;
      e.slot_size = slot_size;
      e.slot_base = bank_first(k) * 512 + cap_slot[k] * slot_size;
      e.start_known = cap_pass_known[k];
      e.start = e.slot_base + modulo(e.first_word - cap_pass_start[k], slot_size);
      e.close_key = close_ts(e);
      cap_used[k]++;
      cap_slot[k] = (cap_slot[k] + 1) % n_slots(k);
      cap_pass_start[k] = e.first_word + slot_size;
      cap_pass_known[k] = cap_used[k] < n_slots(k);
      if (!cap_pass_known[k])
        cap_waited[k] = 1;
      group.push_back(e);
    end
    group.sort() with (item.close_key * 4 + item.chan);
    foreach (group[i]) begin
      group[i].group_last = i == group.size() - 1;
      dir_list.push_back(group[i]);
    end
  endfunction

  function automatic void note_decision(longint ts);
    longint pair_ts;
    longint bound;
    pair_ts = ts - (ts % 2);
    if (ts >= force_window_low && ts <= force_window_high && ts % 2 == 0) begin
      forced_events++;
    end else if (!pair_events.exists(pair_ts)) begin
      fail($sformatf("decision at sample %0d where no event was", ts));
    end else if (ts % 2 == 0 && !pair_events[pair_ts][0]) begin
      fail($sformatf("decision at sample %0d but the event was on the later sample", ts));
    end else if (ts % 2 == 1 && (!pair_events[pair_ts][1] || (pair_events[pair_ts][0] && trig.holdoff == 0))) begin
      fail($sformatf("decision at later sample %0d not matching the events", ts));
    end
    if (decisions.size() > 0 && live != 0) begin
      bound = rearm_bound(decisions[$]);
      if (bound >= 0 && ts < bound - 2)
        fail($sformatf("decision at %0d before capture could be ready again (sample %0d)", ts, bound));
    end
    decisions.push_back(ts);
    predict_entries(ts);
  endfunction

  // follow TRIG_COUNT and TRIG_TS
  task automatic poll_trigger();
    bit [31:0] count;
    bit [31:0] ts_low;
    bit [31:0] ts_high;
    bit [31:0] count_again;
    reg_read(REG_TRIG_COUNT, count);
    if (count == 32'(decision_seen))
      return;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(REG_TRIG_TS_LO, ts_low);
      reg_read(REG_TRIG_TS_HI, ts_high);
      reg_read(REG_TRIG_COUNT, count_again);
      if (count_again == count)
        break;
      count = count_again;
    end
    if (ts_high != 0)
      fail($sformatf("TRIG_TS_HI %h in a short run", ts_high));
    if (count - 32'(decision_seen) != 1)
      fail($sformatf("TRIG_COUNT moved from %0d to %0d between two polls", decision_seen, count));
    decision_seen = longint'(count);
    note_decision(longint'(ts_low));
  endtask

  task automatic read_dir_entry(int index, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_DIR_INDEX, 32'(index));
    reg_read(REG_DIR_LO, low);
    reg_read(REG_DIR_HI, high);
    value = {high, low};
  endtask

  // read every closed entry not yet compared through the window
  task automatic verify_entries(int limit = 64);
    bit [63:0] value;
    segment_entry e;
    int done;
    done = 0;
    while (dir_verified < dir_list.size() && done < limit) begin
      e = dir_list[dir_verified];
      if (!entry_closed(e))
        break;
      poll_trigger();
      read_dir_entry(int'(dir_verified % 64), value);
      if (!e.start_known && value[12:0] >= 13'(e.slot_base) && value[12:0] < 13'(e.slot_base + e.slot_size))
        e.start = int'(value[12:0]);
      if (value !== e.packed_entry())
        fail($sformatf("directory entry %0d: expected %h (channel %0d, start %0d, mark %0d, ts %0d), read %h",
                       dir_verified, e.packed_entry(), e.chan, e.start, e.mark_pos, e.ts, value));
      dir_verified++;
      done++;
      check_group_closed(e);
    end
  endtask

  // readout program
  readout_program program_loops;
  longint program_indices [$];
  longint program_releases;
  int program_words;
  bit program_error;
  bit program_running;

  initial begin
    program_running = 0;
    program_releases = 0;
  end

  task automatic write_program(readout_program loops);
    if (staging[REG_RD_START] != (32'(loops.start_index) & 32'hffff))
      reg_write(REG_RD_START, 32'(loops.start_index) & 32'hffff);
    if (staging[REG_RD_RELEASE] != 32'(loops.release_level))
      reg_write(REG_RD_RELEASE, 32'(loops.release_level));
    for (int l = 0; l < 5; l++) begin
      if (staging[reg_rd_bound(l)] != (32'(loops.bound[l]) & 32'hffff))
        reg_write(reg_rd_bound(l), 32'(loops.bound[l]) & 32'hffff);
      if (staging[reg_rd_stride(l)] != (32'(loops.stride[l]) & 32'hffff))
        reg_write(reg_rd_stride(l), 32'(loops.stride[l]) & 32'hffff);
    end
  endtask

  function automatic void expect_program(readout_program loops);
    longint indices [$];
    bit error;
    longint k;
    longint o;
    loops.indices(slot_log2, indices, error);
    program_loops = loops;
    program_indices = indices;
    program_words = indices.size();
    program_error = error;
    program_releases = loops.released_after_stop(indices.size());
    foreach (indices[n]) begin
      k = indices[n] >> slot_log2;
      o = indices[n] & (slot_size - 1);
      expect_entry.push_back(dir_head + k);
      expect_offset.push_back(int'(o));
      expect_last.push_back(!error && n == indices.size() - 1);
    end
  endfunction

  // a program of consecutive indices over closed segments and without an index error
  function automatic bit steady_program();
    longint entry;
    if (program_error || program_indices.size() < 2)
      return 0;
    foreach (program_indices[n])
      if (n > 0 && program_indices[n] != program_indices[n - 1] + 1)
        return 0;
    for (longint k = 0; k <= program_indices[$] >> slot_log2; k++) begin
      entry = dir_head + k;
      if (entry >= dir_verified || !entry_closed(dir_list[entry]))
        return 0;
    end
    return 1;
  endfunction

  task automatic start_program_body(readout_program loops, bit write_registers = 1);
    if (write_registers)
      write_program(loops);
    expect_program(loops);
    if (verbose)
      $display("bench: program at %0.1f ns from entry %0d, start %0d, bounds %p, strides %p, %0d words%0s",
               $realtime, dir_head, loops.start_index, loops.bound, loops.stride, program_words,
               program_error ? " then an index error" : "");
    rd_program_open = 1;
    rd_program_taken = 0;
    rd_steady = steady_program();
    rd_aborted = 0;
    reg_write(REG_CTRL, CMD_RD_START);
    program_running = 1;
  endtask

  function automatic void release_entries(longint count);
    segment_entry e;
    for (longint n = 0; n < count; n++) begin
      e = dir_list[dir_head];
      if (live[e.chan] && chan[e.chan] == e.model)
        cap_used[e.chan]--;
      dir_head++;
    end
  endfunction

  // wait for the program's end and check its status
  task automatic finish_program_body(int timeout_cycles = 3000);
    bit [31:0] status;
    bit [31:0] state;
    int waited;
    int head_shift;
    longint delivered;
    waited = 0;
    delivered = rd_transfers;
    while (expect_entry.size() > 0 && waited < timeout_cycles) begin
      wait_smp(16);
      waited += 16;
      if (rd_transfers != delivered) begin
        delivered = rd_transfers;
        waited = 0;
      end
    end
    if (expect_entry.size() > 0) begin
      fail($sformatf("readout program stalled with %0d words outstanding", expect_entry.size()));
      drop_expectations();
    end
    wait_smp(8);

    // busy stays until the program's releases are in the directory, which takes a cycle per entry
    status = 32'h1;
    for (int poll = 0; poll < 40 && status[0]; poll++)
      reg_read(REG_RD_STATUS, status);
    reg_read(REG_DIR_STATE, state);
    if (program_error) begin
      if (status[3:0] !== 4'b0100 || status[31:16] !== 16'(program_words))
        fail($sformatf("RD_STATUS %h after an index error at word %0d", status, program_words));
    end else if (status[3:0] !== 4'b0010 || status[31:16] !== 16'(program_words))
      fail($sformatf("RD_STATUS %h after a program of %0d words", status, program_words));
    reg_read(REG_IRQ_STATUS, status);
    if (program_error ? !status[2] : !status[1])
      fail($sformatf("IRQ_STATUS %h misses the end of the program", status));
    if (program_error ? status[1] : status[2])
      fail($sformatf("IRQ_STATUS %h shows the wrong end of the program", status));
    reg_write(REG_IRQ_STATUS, IRQ_RD_DONE | IRQ_RD_ERROR);
    release_entries(program_releases);
    if (state[5:0] != 6'(dir_head)) begin
      fail($sformatf("DIR_STATE %h as busy clears after a program, expected head %0d", state, dir_head % 64));
      head_shift = int'(state[5:0]) - int'(dir_head % 64);
      if (head_shift > 32)
        head_shift -= 64;
      if (head_shift < -32)
        head_shift += 64;
      for (int n = head_shift; n < 0; n++)
        if (live[dir_list[dir_head + n].chan] && chan[dir_list[dir_head + n].chan] == dir_list[dir_head + n].model)
          cap_used[dir_list[dir_head + n].chan]++;
      dir_head += head_shift;
    end
    program_running = 0;
    rd_program_open = 0;
    rd_steady = 0;
    rd_figure_window = 0;
  endtask

  // channels that still hold unreleased segments
  function automatic bit [3:0] holding_channels();
    bit [3:0] holds;
    holds = 0;
    for (longint i = dir_head; i < dir_list.size(); i++)
      holds[dir_list[i].chan] = 1;
    return holds;
  endfunction

  // apply with the bench's own verdict on refusal
  function automatic bit apply_refused();
    bit [3:0] enabled_before;
    bit [3:0] enabled_after;
    bit [3:0] holds;
    int first [4];
    int count [4];
    int log2;
    int pre;
    enabled_before = shadow[REG_CHAN_ENABLE][3:0];
    enabled_after = staging[REG_CHAN_ENABLE][3:0];
    holds = holding_channels();
    log2 = int'(staging[REG_SLOT_CFG][3:0]);
    pre = int'(staging[REG_SLOT_CFG][24:16]);
    if (log2 < 4 || log2 > 9)
      return 1;
    if (pre >= (1 << log2))
      return 1;
    if ((enabled_before != 0 || dir_list.size() > dir_head) && staging[REG_SLOT_CFG] != shadow[REG_SLOT_CFG])
      return 1;
    for (int k = 0; k < 4; k++) begin
      first[k] = int'(staging[reg_chan_banks(k)][3:0]);
      count[k] = int'(staging[reg_chan_banks(k)][11:8]);
      if ((enabled_before[k] && enabled_after[k] || holds[k]) && staging[reg_chan_banks(k)] != shadow[reg_chan_banks(k)])
        return 1;
      if (enabled_after[k] && (count[k] == 0 || first[k] + count[k] > 12))
        return 1;
      if (!enabled_before[k] && enabled_after[k] && holds[k])
        return 1;
    end
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        if (a != b && enabled_after[a] && (enabled_after[b] || holds[b]) && first[a] < first[b] + count[b] &&
            first[b] < first[a] + count[a])
          return 1;
    return 0;
  endfunction

  // pairs of trigger events placed from just after an apply's write response, and other commands written with
  // the apply
  int events_after_apply;
  int apply_extra;

  initial begin
    events_after_apply = 0;
    apply_extra = 0;
  end

  task automatic apply_body(bit expect_refusal = 0);
    bit refused;
    bit [3:0] enabled_before;
    bit [3:0] enabled_after;
    bit [31:0] value;
    longint ts_low;
    longint ts_high;
    refused = apply_refused();
    if (refused != expect_refusal)
      fail($sformatf("bench: apply expected %0s but the rules say %0s", expect_refusal ? "refused" : "accepted",
                     refused ? "refused" : "accepted"));
    enabled_before = shadow[REG_CHAN_ENABLE][3:0];
    enabled_after = staging[REG_CHAN_ENABLE][3:0];
    if (!refused) begin
      if (!shadow[REG_TRIG_CFG][0] && staging[REG_TRIG_CFG][0])
        trig.configure(staging[REG_TRIG_CFG], staging[REG_TRIG_LEVEL], staging[REG_TRIG_HOLDOFF]);
      else if (staging[REG_TRIG_CFG][0]) begin
        trig.source = staging[REG_TRIG_CFG][1];
        trig.mode = int'(staging[REG_TRIG_CFG][3:2]);
        trig.level = int'($signed(staging[REG_TRIG_LEVEL][7:0]));
        trig.hysteresis = int'(staging[REG_TRIG_LEVEL][15:8]);
        trig.window_low = int'($signed(staging[REG_TRIG_LEVEL][23:16]));
        trig.window_high = int'($signed(staging[REG_TRIG_LEVEL][31:24]));
        trig.holdoff = longint'(staging[REG_TRIG_HOLDOFF]);
      end else
        trig.enable = 0;
      if (!shadow[REG_TRIG_CFG][0] && staging[REG_TRIG_CFG][0])
        exact_holdoff_end = -1;
    end
    ts_low = now_ts();
    if (apply_extra & CMD_FORCE) begin
      force_window_low = ts_low - 24;
      force_window_high = ts_low + 200;
    end
    reg_write(REG_CTRL, CMD_APPLY | apply_extra);
    ts_high = now_ts();
    if (apply_extra & CMD_FORCE)
      force_window_high = ts_high + 16;

    // the apply has acted once its response is back, so every event from here on meets the new configuration
    for (int n = 0; n < events_after_apply; n++)
      pair_override[int'(trig.source)][smp_edges + 2 + n] = {8'd127, 8'd127};
    wait_smp(8);
    reg_read(REG_STATUS, value);
    if (value[3] != refused)
      fail($sformatf("STATUS %h after an apply that should be %0s", value, refused ? "refused" : "accepted"));
    if (refused) begin
      reg_read(REG_IRQ_STATUS, value);
      if (!value[3])
        fail("IRQ_STATUS.apply_error not set by a refused apply");
      reg_write(REG_IRQ_STATUS, IRQ_APPLY_ERROR);
      return;
    end
    take_apply(staging, enabled_before, ts_low, ts_high);
  endtask

  // the shadow copy takes an accepted apply's staging values, and channels enabled by it start
  task automatic take_apply(bit [31:0] values [bit [11:0]], bit [3:0] enabled_before, longint ts_low,
                            longint ts_high);
    bit [3:0] enabled_after;
    bit [31:0] value;
    bit [31:0] cfg_word;
    bit [31:0] fcw_word;
    enabled_after = values[REG_CHAN_ENABLE][3:0];
    foreach (values[addr])
      if (!is_program_reg(addr) && addr != REG_IRQ_ENABLE && addr != REG_DIR_INDEX)
        shadow[addr] = values[addr];
    slot_log2 = int'(shadow[REG_SLOT_CFG][3:0]);
    slot_size = 1 << slot_log2;
    pre_len = int'(shadow[REG_SLOT_CFG][24:16]);
    for (int k = 0; k < 4; k++) begin
      if (enabled_after[k] && !enabled_before[k]) begin
        reg_read(reg_chan_start(k), value);
        chan_n0[k] = longint'(value);
        if (chan_n0[k] < ts_low || chan_n0[k] > ts_high + 24)
          fail($sformatf("CHk_START of channel %0d is %0d, apply written between samples %0d and %0d", k,
                         chan_n0[k], ts_low, ts_high));

        // the apply acts on an edge shared with axi_clk (the even ones here) and the channel's rst_n rises two
        // edges later, so n0 belongs to the pair of an even edge
        if ((chan_n0[k] / 2 + record.edge_zero) % 2 != 0)
          fail($sformatf("CHk_START of channel %0d is %0d, the pair of an edge between two axi_clk edges", k,
                         chan_n0[k]));
        cfg_word = shadow[reg_chan_cfg(k)];
        fcw_word = shadow[reg_chan_fcw(k)];
        chan[k] = new(record, k, int'(cfg_word), fcw_word, chan_n0[k], taps, coeff);
        cap_slot[k] = 0;
        cap_used[k] = 0;
        cap_pass_start[k] = 0;
        cap_pass_known[k] = 1;
        cap_waited[k] = 0;
      end
    end
    for (int k = 0; k < 4; k++)
      if (enabled_before[k] && !enabled_after[k])
        forget_open_entries(k);
    live = enabled_after;
  endtask

  // a disabled channel never closes the segments it had open
  function automatic void forget_open_entries(int k);
    for (int i = dir_list.size() - 1; i >= dir_verified; i--)
      if (dir_list[i].chan == k && close_ts(dir_list[i]) > now_ts() - 64) begin
        for (int n = 0; n < dir_list.size(); n++)
          if (dir_list[n].ts == dir_list[i].ts)
            dir_list[n].group_last = 0;
        dir_list.delete(i);
      end
  endfunction

  task automatic configure_channel(int k, int stream, int decim, int shift, bit [31:0] fcw, bit pattern = 0);
    reg_write(reg_chan_cfg(k), 32'(stream) | (32'(pattern) << 1) | (32'(decim) << 8) | (32'(shift) << 16));
    reg_write(reg_chan_fcw(k), fcw);
  endtask

  task automatic set_banks(int k, int first, int count);
    reg_write(reg_chan_banks(k), 32'(first) | (32'(count) << 8));
  endtask

  task automatic set_trigger(bit enable, int source, int mode, int level, int hysteresis, int low, int high,
                             bit [31:0] holdoff);
    reg_write(REG_TRIG_CFG, 32'(enable) | (32'(source) << 1) | (32'(mode) << 2));
    reg_write(REG_TRIG_LEVEL, {8'(high), 8'(low), 8'(hysteresis), 8'(level)});
    reg_write(REG_TRIG_HOLDOFF, holdoff);
  endtask

  // resets
  task automatic release_smp_reset();
    @(negedge smp_clk);
    #1;
    record.edge_zero = smp_edges + 2;
    smp_rst_n = 1;
  endtask

  task automatic start_design();
    smp_rst_n = 0;
    axi_rst_n = 0;
    rd_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    #2;
    reset_started = 1;
    staging_defaults();
    shadow_defaults();
    slot_log2 = 9;
    slot_size = 512;
    pre_len = 0;
    wait_smp(6);
    release_smp_reset();
    wait_smp(3);
    @(negedge axi_clk);
    axi_rst_n = 1;
    @(negedge rd_clk);
    rd_rst_n = 1;
    wait_smp(8);
    edge_check = 1;
  endtask

  // stimulus shorthands
  function automatic void stream_level(int stream, int level);
    wave_kind[stream] = WAVE_LEVEL;
    wave_level[stream] = level;
  endfunction

  function automatic void stream_noise(int stream, int level, int amplitude);
    wave_kind[stream] = WAVE_NOISE;
    wave_level[stream] = level;
    wave_amplitude[stream] = amplitude;
  endfunction

  function automatic void stream_tone(int stream, int amplitude, real step);
    wave_kind[stream] = WAVE_TONE;
    wave_level[stream] = 0;
    wave_amplitude[stream] = amplitude;
    wave_step[stream] = step;
  endfunction

  function automatic void stream_square(int stream, int low, int high, int half_period);
    wave_kind[stream] = WAVE_SQUARE;
    wave_low[stream] = low;
    wave_high[stream] = high;
    wave_half_period[stream] = half_period;
  endfunction

  function automatic int live_count();
    int count;
    count = 0;
    for (int k = 0; k < 4; k++)
      count += live[k];
    return count;
  endfunction

  // background work while capture runs
  bit auto_program;
  int auto_batch;
  longint closed_groups;

  initial begin
    auto_program = 0;
    auto_batch = 8;
    closed_groups = 0;
  end

  task automatic check_group_closed(segment_entry e);
    bit [31:0] value;
    if (!e.group_last)
      return;
    closed_groups++;
    reg_read(REG_IRQ_STATUS, value);

    // a close that may have come before the last clearing write proves nothing
    if (close_ts(e) <= seg_clear_ts)
      return;
    if (!value[0])
      fail($sformatf("IRQ_STATUS %h: seg_closed not set after the segments of sample %0d closed", value, e.ts));
    reg_write(REG_IRQ_STATUS, IRQ_SEG_CLOSED);
  endtask

  task automatic auto_readout();
    longint ready;
    readout_program loops;
    if (program_running) begin
      if (expect_entry.size() == 0)
        finish_program();
      return;
    end
    ready = 0;
    while (dir_head + ready < dir_verified && entry_closed(dir_list[dir_head + ready]))
      ready++;
    if (ready == 0 || ready < auto_batch)
      return;
    loops = new(0, 4);
    loops.bound[3] = int'(ready) - 1;
    loops.stride[3] = slot_size;
    loops.bound[4] = slot_size - 1;
    loops.stride[4] = 1;
    poll_trigger();
    start_program(loops);
  endtask

  task automatic serve_body(int cycles);
    longint deadline;
    deadline = smp_edges + cycles;
    while (smp_edges < deadline) begin
      poll_trigger();
      verify_entries(2);
      if (auto_program)
        auto_readout();
      else
        wait_smp(2);
    end
  endtask

  // wait until every predicted entry has closed and been read out
  task automatic drain(int limit_cycles = 30000);
    longint deadline;
    auto_batch = 1;
    auto_program = 1;
    deadline = smp_edges + limit_cycles;
    while ((dir_head < dir_list.size() || program_running) && smp_edges < deadline)
      serve(64);
    if (dir_head < dir_list.size() || program_running)
      fail($sformatf("drain left %0d entries unread", dir_list.size() - dir_head));
    auto_program = 0;
  endtask

  // quiet-state checks of directory, channels and trigger counters
  task automatic check_quiet_state(bit check_refused = 1);
    bit [31:0] value;
    reg_read(REG_DIR_STATE, value);
    if (value[5:0] != 6'(dir_head) || value[14:8] != 7'(dir_list.size() - dir_head))
      fail($sformatf("DIR_STATE %h, expected head %0d count %0d", value, dir_head % 64, dir_list.size() - dir_head));
    for (int k = 0; k < 4; k++) begin
      reg_read(reg_chan_status(k), value);
      if (!live[k]) begin
        if (value[17:0] != 0)
          fail($sformatf("CH%0d_STATUS %h of a disabled channel", k, value));
      end else if (value[9:0] != 10'(cap_used[k]) || value[17:16] != 2'(cap_used[k] >= n_slots(k) ? 2 : 0) ||
                   (!cap_waited[k] && value[31:20] != 0))
        fail($sformatf("CH%0d_STATUS %h, expected used %0d", k, value, cap_used[k]));
    end
    reg_read(REG_TRIG_COUNT, value);
    if (value != 32'(decisions.size()))
      fail($sformatf("TRIG_COUNT %0d, bench saw %0d decisions", value, decisions.size()));
    if (check_refused && trig.holdoff == 0) begin
      reg_read(REG_TRIG_REFUSED, value);
      if (value != 32'(event_pairs.size() + forced_events - decisions.size()))
        fail($sformatf("TRIG_REFUSED %0d, expected %0d (event pairs %0d, forced %0d, decisions %0d)", value,
                       event_pairs.size() + forced_events - decisions.size(), event_pairs.size(), forced_events,
                       decisions.size()));
    end
  endtask

  task automatic force_trigger();
    longint low;
    low = now_ts();
    force_window_low = low - 24;
    force_window_high = low + 200;
    reg_write(REG_CTRL, CMD_FORCE);
    force_window_high = now_ts() + 16;
  endtask

  // register map, apply refusal, commands on both axi phases
  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] addr;
    bit [11:0] unmapped [9] = '{12'h028, 12'h03c, 12'h054, 12'h0d0, 12'h138, 12'h134, 12'h18c, 12'h1fc, 12'hffc};
    bit [11:0] addresses [$];
    longint count;

    reg_expect(REG_ID, 32'h4244_4443, '1, "ID");
    reg_expect(REG_CTRL, 0, '1, "CTRL reads 0");
    reg_expect(REG_STATUS, 32'h2, '1, "STATUS after reset");
    reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after reset");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, '1, "unmapped read");
    for (int a = 12'h014; a <= 12'h024; a += 4)
      reg_expect(12'(a), 0, '1, "counters after reset");
    for (int k = 0; k < 4; k++) begin
      reg_expect(reg_chan_start(k), 0, '1, "CHk_START after reset");
      reg_expect(reg_chan_status(k), 0, '1, "CHk_STATUS after reset");
    end
    reg_expect(REG_RD_STATUS, 0, '1, "RD_STATUS after reset");
    reg_expect(REG_DIR_LO, 0, '1, "DIR_LO after reset");
    reg_expect(REG_DIR_HI, 0, '1, "DIR_HI after reset");
    staging_check("reset values");

    // every writable register, random data, strobes and channel order
    foreach (staging[a])
      addresses.push_back(a);
    for (int pass = 0; pass < 3; pass++) begin
      foreach (addresses[i]) begin
        if (addresses[i] == REG_DIR_INDEX)
          continue;
        data = $urandom();
        reg_write(addresses[i], data, pass == 0 ? 4'hf : 4'($urandom_range(1, 15)), pass);
      end
      staging_check($sformatf("write pass %0d", pass));
    end

    // each byte lane left out once, with every bit of the others flipped
    for (int lane = 0; lane < 4; lane++) begin
      foreach (addresses[i])
        if (addresses[i] != REG_DIR_INDEX)
          reg_write(addresses[i], ~staging[addresses[i]], 4'hf & ~(4'h1 << lane));
      staging_check($sformatf("byte lane %0d left out", lane));
    end

    // read-only and unmapped writes change nothing
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_TRIG_COUNT, 32'hffff_ffff);
    reg_write(REG_DIR_STATE, 32'hffff_ffff);
    reg_write(reg_chan_start(2), 32'hffff_ffff);
    reg_write(12'h028, 32'hffff_ffff);
    reg_write(12'h138, 32'hffff_ffff);
    reg_expect(REG_ID, 32'h4244_4443, '1, "ID after a write");
    reg_expect(REG_TRIG_COUNT, 0, '1, "TRIG_COUNT after a write");
    reg_expect(reg_chan_start(2), 0, '1, "CHk_START after a write");
    reg_expect(12'h138, 0, '1, "unmapped after a write");
    staging_check("after writes elsewhere");

    // a write and a read pending together: the read returns the new value
    for (int i = 0; i < 4; i++) begin
      data = $urandom();
      addr = i % 2 ? REG_TRIG_HOLDOFF : reg_chan_fcw(i);
      write_and_read(addr, data, value);
      if (value != data)
        fail($sformatf("read beside a write to %h returned %h, expected the new %h", addr, value, data));
    end

    // defaults back, then interrupts
    staging_restore_defaults();
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(REG_IRQ_ENABLE, 32'h1f, '1, "IRQ_ENABLE");

    // refused applies
    reg_write(REG_SLOT_CFG, 32'h3);
    apply(1);
    reg_write(REG_SLOT_CFG, 32'ha);
    apply(1);
    reg_write(REG_SLOT_CFG, 32'h4 | (16 << 16));
    apply(1);
    reg_write(REG_SLOT_CFG, 32'h4 | (15 << 16));
    reg_write(REG_CHAN_ENABLE, 32'h1);
    set_banks(0, 10, 3);
    apply(1);
    set_banks(0, 2, 0);
    apply(1);
    set_banks(0, 2, 3);
    reg_write(REG_CHAN_ENABLE, 32'h3);
    apply(1);
    reg_expect(REG_STATUS, 32'h8, 32'h8, "apply_error held");
    reg_expect(reg_chan_status(0), 0, '1, "channel 0 stays off after refusals");

    // accepted apply clears the error and starts channel 0
    set_banks(1, 5, 7);
    stream_noise(0, 0, 40);
    apply(0);
    reg_expect(REG_STATUS, 0, 32'h8, "apply_error cleared");

    // an enabled channel cannot move, nor can the slot settings change under it
    set_banks(0, 0, 2);
    apply(1);
    set_banks(0, 2, 3);
    reg_write(REG_SLOT_CFG, 32'h5 | (15 << 16));
    apply(1);
    reg_write(REG_SLOT_CFG, 32'h4 | (14 << 16));
    apply(1);
    reg_write(REG_SLOT_CFG, 32'h4 | (15 << 16));
    set_banks(1, 4, 8);
    apply(1);
    set_banks(1, 5, 7);
    apply(0);
    reg_expect(reg_chan_start(0), 32'(chan_n0[0]), '1, "channel 0 keeps its start");

    // disabling and moving in one apply is allowed
    reg_write(REG_CHAN_ENABLE, 32'h2);
    set_banks(0, 0, 1);
    apply(0);
    reg_write(REG_CHAN_ENABLE, 32'h0);
    apply(0);
    reg_expect(REG_STATUS, 32'h2, 32'h2f, "idle status");

    // commands on both axi phases act once each
    set_trigger(1, 1, MODE_RISING, 100, 10, 0, 0, 0);
    apply(0);
    count = 0;
    for (int i = 0; i < 6; i++) begin
      if (i % 2)
        axi_cycle();
      force_trigger();
      count++;
      wait_smp(20);
      reg_read(REG_TRIG_COUNT, value);
      if (value != 32'(count))
        fail($sformatf("TRIG_COUNT %0d after %0d forced events", value, count));
      reg_read(REG_TRIG_TS_LO, value);
      if (value[0] || longint'(value) < force_window_low || longint'(value) > force_window_high)
        fail($sformatf("forced decision at sample %0d, outside %0d..%0d", value, force_window_low,
                       force_window_high));
    end
    for (int i = 0; i < 4; i++) begin
      if (i % 2)
        axi_cycle();
      reg_write(REG_RD_START, 32'hffff);
      reg_write(REG_CTRL, CMD_RD_START);
      wait_smp(20);
      reg_expect(REG_RD_STATUS, 32'h4, '1, "readout index error at start");
      reg_read(REG_IRQ_STATUS, value);
      if (value[4:0] != 5'(IRQ_RD_ERROR))
        fail($sformatf("IRQ_STATUS %h after an index error", value));
      wait_smp(4);
      reg_write(REG_IRQ_STATUS, IRQ_RD_ERROR);
      reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS cleared");
    end

    // force with the trigger disabled does nothing
    set_trigger(0, 1, MODE_RISING, 100, 10, 0, 0, 0);
    apply(0);
    force_trigger();
    wait_smp(20);
    reg_expect(REG_TRIG_COUNT, 32'(count), '1, "force while disabled");
    reg_expect(REG_TRIG_REFUSED, 0, '1, "no refusals");
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_IRQ_STATUS, 32'h1f);
    reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS cleared");
  endtask

  // software writes the reset values once, so that the functional runs do not lean on the register reset
  task automatic write_reset_values();
    reg_write(REG_SLOT_CFG, 32'h9);
    for (int k = 0; k < 4; k++) begin
      reg_write(reg_chan_cfg(k), 32'h300);
      reg_write(reg_chan_banks(k), 32'h300 + 32'(3 * k));
    end
  endtask

  task automatic staging_restore_defaults();
    bit [31:0] reset_values [bit [11:0]];
    reset_values[REG_CHAN_ENABLE] = 0;
    reset_values[REG_SLOT_CFG] = 32'h9;
    reset_values[REG_TRIG_CFG] = 0;
    reset_values[REG_TRIG_LEVEL] = 0;
    reset_values[REG_TRIG_HOLDOFF] = 0;
    reset_values[REG_RD_START] = 0;
    reset_values[REG_RD_RELEASE] = 0;
    for (int l = 0; l < 5; l++) begin
      reset_values[reg_rd_bound(l)] = 0;
      reset_values[reg_rd_stride(l)] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      reset_values[reg_chan_cfg(k)] = 32'h300;
      reset_values[reg_chan_fcw(k)] = 0;
      reset_values[reg_chan_banks(k)] = 32'h300 + 32'(3 * k);
    end
    foreach (reset_values[a])
      if (staging[a] != reset_values[a])
        reg_write(a, reset_values[a]);
  endtask

  // address, data and read address offered in one cycle
  task automatic write_and_read(bit [11:0] waddr, bit [31:0] data, output bit [31:0] rdata);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit [2:0] next;
    axi_cycle();
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    rdata = 0;
    for (int cycle = 0; !(b_done && r_done); cycle++) begin
      s_axi_awaddr = waddr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_araddr = waddr;
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_arvalid = !ar_done;
      s_axi_bready = aw_done && w_done;
      s_axi_rready = ar_done;
      #9;
      next = {s_axi_awvalid && s_axi_awready === 1'b1, s_axi_wvalid && s_axi_wready === 1'b1,
              s_axi_arvalid && s_axi_arready === 1'b1};
      if (s_axi_bready && s_axi_bvalid === 1'b1)
        b_done = 1;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        r_done = 1;
        rdata = s_axi_rdata;
      end
      axi_cycle();
      aw_done |= next[2];
      w_done |= next[1];
      ar_done |= next[0];
      if (cycle > 200) begin
        fail("write beside a read not answered");
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    staging[waddr] = data & staging_mask(waddr);
  endtask

  // trigger modes with no channel enabled: every decision predicted exactly
  task automatic trigger_step(int level, int settle = 24);
    stream_level(1, level);
    wait_smp(settle);
  endtask

  task automatic trigger_check(string what);
    bit [31:0] value;
    wait_smp(12);
    reg_read(REG_TRIG_COUNT, value);
    if (value != 32'(exact_count))
      fail($sformatf("%s: TRIG_COUNT %0d, expected %0d", what, value, exact_count));
    reg_read(REG_TRIG_TS_LO, value);
    if (value != 32'(exact_ts))
      fail($sformatf("%s: TRIG_TS_LO %0d, expected %0d", what, value, exact_ts));
    reg_expect(REG_TRIG_TS_HI, 0, '1, what);
    reg_expect(REG_TRIG_REFUSED, 0, '1, what);
  endtask

  task automatic trigger_mode(int mode, int level, int hysteresis, int low, int high, int holdoff, int rest);
    trigger_step(rest, 4);
    set_trigger(1, 1, mode, level, hysteresis, low, high, 32'(holdoff));
    apply(0);
    wait_smp(8);
    reg_expect(REG_STATUS, 32'h3, 32'h3f, "armed with no channel");
  endtask

  task automatic test_trigger();
    longint edge_index;
    exact_trigger = 1;
    stream_level(0, 0);
    stream_level(1, -60);
    wait_smp(10);

    // rising edge with hysteresis: L = 20, H = 10
    trigger_mode(MODE_RISING, 20, 10, 0, 0, 0, -60);
    trigger_step(25);
    trigger_check("rising above L");
    trigger_step(15);
    trigger_step(25);
    trigger_check("rising without leaving the hysteresis band");
    trigger_step(10);
    trigger_step(19);
    trigger_step(20);
    trigger_check("rising from L - H to exactly L");
    trigger_step(11);
    trigger_step(30);
    trigger_check("rising from just inside the band");
    trigger_step(-60);
    edge_index = smp_edges + 4;
    pair_override[1][edge_index] = {8'd40, 8'hc4};
    trigger_step(-60);
    trigger_check("rising on the later sample");

    // the earlier sample decides when both have events (H = 0, x = L twice)
    trigger_mode(MODE_RISING, 5, 0, 0, 0, 400, -60);
    edge_index = smp_edges + 4;
    pair_override[1][edge_index] = {8'd5, 8'd5};
    trigger_step(-60);
    trigger_check("both samples of a pair");

    // hysteresis does not wrap: L - H = -200
    trigger_mode(MODE_RISING, -100, 100, 0, 0, 0, -128);
    trigger_step(127);
    trigger_step(-128);
    trigger_step(127);
    trigger_check("rising with L - H below the sample range");

    // falling edge: L = -10, H = 20
    trigger_mode(MODE_FALLING, -10, 20, 0, 0, 0, 60);
    trigger_step(-15);
    trigger_check("falling below L");
    trigger_step(5);
    trigger_step(-20);
    trigger_check("falling without leaving the band");
    trigger_step(10);
    trigger_step(-10);
    trigger_check("falling from L + H to exactly L");
    trigger_step(127);
    trigger_step(-128);
    trigger_check("falling full swing");

    // window enter and leave: Wl = -20, Wh = 30
    trigger_mode(MODE_ENTER, 0, 0, -20, 30, 0, -60);
    trigger_step(-20);
    trigger_check("enter at Wl");
    trigger_step(30);
    trigger_step(31);
    trigger_step(30);
    trigger_check("enter at Wh from above");
    trigger_step(-21);
    trigger_step(127);
    trigger_step(0);
    trigger_check("enter from above");
    trigger_mode(MODE_LEAVE, 0, 0, -20, 30, 0, 0);
    trigger_step(31);
    trigger_check("leave above Wh");
    trigger_step(-20);
    trigger_step(-21);
    trigger_check("leave below Wl");
    trigger_step(-128);
    trigger_step(10);
    trigger_check("no leave on enter");

    // holdoff: 300 samples from the decision
    trigger_mode(MODE_RISING, 0, 10, 0, 0, 300, -60);
    trigger_step(20, 10);
    trigger_step(-60, 10);
    trigger_step(20, 10);
    trigger_check("second edge inside holdoff");
    trigger_step(-60, 40);
    trigger_step(20, 90);
    trigger_check("edge after holdoff");

    // holdoff from a decision on the later sample, with an event one sample short of its end and one at it
    trigger_mode(MODE_RISING, 5, 0, 0, 0, 200, -60);
    edge_index = smp_edges + 4;
    pair_override[1][edge_index] = {8'd40, 8'hc4};
    pair_override[1][edge_index + 100] = {8'd5, 8'd5};
    trigger_step(-60, 130);
    trigger_check("holdoff from the later sample");
    if (exact_ts != 2 * (edge_index + 100 - record.edge_zero) + 1)
      fail($sformatf("bench: holdoff case decided at sample %0d", exact_ts));

    // and from the earlier sample
    trigger_mode(MODE_RISING, 5, 0, 0, 0, 200, -60);
    edge_index = smp_edges + 4;
    pair_override[1][edge_index] = {8'd40, 8'd40};
    pair_override[1][edge_index + 99] = {8'd5, 8'hc4};
    pair_override[1][edge_index + 100] = {8'hc4, 8'd5};
    trigger_step(-60, 130);
    trigger_check("holdoff from the earlier sample");
    if (exact_ts != 2 * (edge_index + 100 - record.edge_zero))
      fail($sformatf("bench: holdoff case decided at sample %0d", exact_ts));

    // the other stream does not trigger while source = 1
    trigger_mode(MODE_RISING, 0, 10, 0, 0, 0, -60);
    stream_level(0, -60);
    wait_smp(20);
    stream_level(0, 60);
    wait_smp(20);
    trigger_check("edge on the unselected stream");
    stream_level(0, 0);

    // source 0
    stream_level(0, -60);
    set_trigger(1, 0, MODE_RISING, 0, 10, 0, 0, 0);
    apply(0);
    wait_smp(10);
    stream_level(0, 60);
    wait_smp(20);
    trigger_check("edge on stream 0");

    // a disabled trigger counts nothing
    stream_level(1, -60);
    set_trigger(0, 1, MODE_RISING, 0, 10, 0, 0, 0);
    apply(0);
    trigger_step(60);
    trigger_step(-60);
    trigger_check("disabled trigger");
    reg_expect(REG_STATUS, 32'h2, 32'h3f, "disabled trigger is not armed");
  endtask

  task automatic test_idle();
    bit [31:0] value;
    real idle_from_ns;
    real idle_to_ns;
    stream_noise(0, 0, 30);
    stream_noise(1, -40, 20);
    set_trigger(1, 1, MODE_RISING, 30, 10, 0, 0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h1f);
    apply(0);
    wait_smp(50);
    reg_expect(REG_STATUS, 32'h3, 32'h3f, "idle armed");
    idle_irq_low = 1;
    idle_from_ns = $realtime;
    wait_smp(4000);
    idle_to_ns = $realtime;
    reg_expect(REG_STATUS, 32'h3, 32'h3f, "idle still armed");
    reg_expect(REG_TRIG_COUNT, 0, '1, "idle decisions");
    reg_expect(REG_TRIG_REFUSED, 0, '1, "idle refusals");
    reg_expect(REG_DIR_STATE, 0, '1, "idle directory");
    reg_expect(REG_IRQ_STATUS, 0, '1, "idle interrupts");
    reg_expect(REG_RD_STATUS, 0, '1, "idle readout");
    for (int k = 0; k < 4; k++)
      reg_expect(reg_chan_status(k), 0, '1, "idle channel");
    if (event_pairs.size() != 0)
      fail("bench: idle stimulus crossed the trigger level");
    if (rd_transfers != 0)
      fail("readout words in idle");
    $display("FIGURE idle_from_ns %0d", longint'(idle_from_ns));
    $display("FIGURE idle_to_ns %0d", longint'(idle_to_ns));
  endtask

  bit idle_irq_low;

  initial idle_irq_low = 0;

  always @(posedge axi_clk)
    if (idle_irq_low && irq !== 1'b0)
      fail("irq raised in idle");

  // sustained capture and readout
  task automatic test_workload();
    bit [31:0] value;
    longint start_ts;
    longint stop_ts;
    longint start_edge;
    longint stop_edge;
    longint words;
    longint drops;
    longint closed_words;
    longint dropped;
    stream_tone(0, 90, 0.0137);
    stream_level(1, -70);
    configure_channel(0, 0, 3, 5, 32'h0100_0000);
    configure_channel(1, 0, 3, 7, 32'h0734_5a21);
    configure_channel(2, 1, 3, 4, 32'hf000_0000);
    configure_channel(3, 0, 3, 2, 32'h4000_0000);
    reg_write(REG_SLOT_CFG, 32'h5 | (8 << 16));
    reg_write(REG_CHAN_ENABLE, 32'hf);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    apply(0);
    rd_ready_mode = 1;
    rd_ready_percent = 95;
    wait_smp(100);
    stream_square(1, -70, 70, 48);
    auto_program = 1;
    auto_batch = 8;
    start_edge = smp_edges + 7 - (smp_edges + 7) % 8;
    wait_smp(int'(start_edge - smp_edges));
    start_ts = now_ts();
    serve(workload_cycles);
    stop_edge = smp_edges - (smp_edges - start_edge) % 8;
    stop_ts = 2 * (stop_edge - record.edge_zero);
    stream_level(1, -70);
    drain();
    wait_smp(50);
    check_quiet_state();
    drops = 0;
    for (int k = 0; k < 4; k++) begin
      reg_read(reg_chan_status(k), value);
      drops += value[31:20];
    end
    words = 0;
    for (int k = 0; k < 4; k++)
      words += chan[k].words_ready_by(stop_ts - 1) - chan[k].words_ready_by(start_ts - 1);
    closed_words = 0;
    foreach (dir_list[i])
      closed_words += dir_list[i].slot_size;
    dropped = rd_mismatches + (closed_words - (rd_transfers - rd_mismatches));
    if (dropped < rd_mismatches)
      dropped = rd_mismatches;
    $display("bench: %0d decisions, %0d entries, %0d words read, %0d refused pairs", decisions.size(),
             dir_list.size(), rd_transfers, event_pairs.size() - decisions.size());
    $display("FIGURE capture_words_per_kcycle %0d", (words - drops) * 1000 / (stop_edge - start_edge));
    $display("FIGURE readout_words_per_kcycle %0d", rd_figure_cycles == 0 ? 0 : rd_figure_words * 1000 / rd_figure_cycles);
    $display("FIGURE dropped_words %0d", dropped);
    if (decisions.size() < 8)
      fail("bench: too few segments in the workload");
  endtask

  int workload_cycles;

  initial workload_cycles = 16000;

  // common start for the reset runs: two channels, small slots, readout draining
  task automatic start_traffic();
    stream_tone(0, 100, 0.021);
    stream_level(1, -70);
    configure_channel(0, 0, 3, 5, 32'h0200_0000);
    configure_channel(1, 0, 4, 6, 32'h1357_9bdf, 1);
    set_banks(1, 6, 2);
    reg_write(REG_SLOT_CFG, 32'h5 | (4 << 16));
    reg_write(REG_CHAN_ENABLE, 32'h3);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    wait_smp(20);
    stream_square(1, -70, 70, 40);
    rd_ready_mode = 1;
    rd_ready_percent = 60;
    auto_program = 1;
    auto_batch = 4;
  endtask

  task automatic wait_mid_program(int min_words, int min_taken = 0);
    int waited;
    waited = 0;
    while (!(program_running && expect_entry.size() > min_words && rd_program_taken >= min_taken) && waited < 20000)
    begin
      serve(16);
      waited += 16;
    end
    if (!program_running)
      fail("bench: no readout program running for the reset");
  endtask

  task automatic stop_traffic_and_check();
    stream_level(1, -70);
    drain();
    wait_smp(50);
    check_quiet_state();
  endtask

  function automatic void forget_sample_domain();
    live = 0;
    dir_list.delete();
    dir_head = 0;
    dir_verified = 0;
    decisions.delete();
    decision_seen = 0;
    forced_events = 0;
    event_pairs.delete();
    pair_events.delete();
    trig.enable = 0;
    shadow_defaults();
    slot_log2 = 9;
    slot_size = 512;
    pre_len = 0;
    program_running = 0;
    rd_program_open = 0;
    rd_steady = 0;
    rd_figure_window = 0;
  endfunction

  task automatic test_reset_smp();
    bit [31:0] value;
    start_traffic();
    serve(2500);
    wait_mid_program(24);

    // assert off the clock edges, mid-program, while rd_ready holds a valid word
    rd_ready_mode = 2;
    repeat (2) @(posedge rd_clk);
    while (rd_valid !== 1'b1)
      @(posedge rd_clk);
    #3.7;
    smp_rst_n = 0;
    auto_program = 0;

    // once rd_valid has fallen, every word offered is stale
    repeat (8) @(posedge rd_clk);
    if (rd_valid !== 1'b0)
      fail("rd_valid still high 8 rd_clk cycles after smp_rst_n fell");
    drop_expectations();
    forget_sample_domain();
    rd_ready_mode = 0;
    reg_expect(REG_STATUS, 32'h30, '1, "STATUS in sample reset, with the readout path held");
    reg_write(REG_CTRL, CMD_APPLY);
    reg_expect(REG_RD_STATUS, 0, '1, "RD_STATUS in sample reset");
    wait_smp(20);
    release_smp_reset();

    // the sample domain shows itself in reset until the readout FIFO's reset sequence has ended
    value = 32'h10;
    for (int poll = 0; poll < 20 && value[4]; poll++)
      reg_read(REG_STATUS, value);
    reg_expect(REG_STATUS, 32'h2, '1, "STATUS after sample reset, apply dropped");
    reg_expect(REG_TRIG_COUNT, 0, '1, "TRIG_COUNT after sample reset");
    reg_expect(REG_DIR_STATE, 0, '1, "DIR_STATE after sample reset");
    reg_expect(REG_RD_STATUS, 0, '1, "RD_STATUS after sample reset");
    for (int k = 0; k < 4; k++)
      reg_expect(reg_chan_status(k), 0, 32'h3ffff, "channel after sample reset");

    // restart: the staging registers still hold the configuration
    rd_ready_mode = 1;
    stream_level(1, -70);
    reg_write(REG_IRQ_STATUS, 32'h1f);
    apply(0);
    wait_smp(20);
    stream_square(1, -70, 70, 40);
    auto_program = 1;
    serve(3000);
    stop_traffic_and_check();
  endtask

  task automatic test_reset_axi();
    bit [31:0] value;
    bit [31:0] start0;
    bit [31:0] count_before;
    int cycles;
    reg_write(REG_IRQ_ENABLE, 32'h1f);
    start_traffic();
    serve(2500);
    wait_mid_program(24);
    reg_read(reg_chan_start(0), start0);
    reg_read(REG_TRIG_COUNT, count_before);

    // a read in flight when the reset hits
    fork
      begin
        bit [31:0] lost;
        axi_read(REG_STATUS, lost);
      end
      begin
        @(posedge axi_clk);
        #4.3;
        axi_rst_n = 0;
        seg_clear_ts = now_ts() + 8;
      end
    join
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    staging_defaults();
    repeat (6) @(posedge axi_clk);

    // an access offered from the first cycle after the release
    @(negedge axi_clk);
    axi_rst_n = 1;
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1;
    cycles = 0;
    forever begin
      @(posedge axi_clk);
      #10;
      if (s_axi_arready === 1'b1)
        break;
      cycles++;
      if (cycles > 4) begin
        fail("read offered after axi_rst_n not taken within 4 cycles");
        break;
      end
    end
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    #9;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      #10;
    end
    if (s_axi_rdata != 32'h4244_4443)
      fail($sformatf("first read after axi_rst_n returned %h", s_axi_rdata));
    @(posedge axi_clk);
    #1;
    s_axi_rready = 0;

    // staging back to reset values, shadow and capture untouched
    staging_check("after axi_rst_n");
    reg_expect(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after axi_rst_n");
    reg_expect(reg_chan_start(0), start0, '1, "CH0_START after axi_rst_n");
    reg_read(REG_TRIG_COUNT, value);
    if (value < count_before)
      fail("TRIG_COUNT went back with axi_rst_n");
    serve(1500);

    // staging written again; an apply that moves an enabled channel is refused
    configure_channel(0, 0, 3, 5, 32'h0200_0000);
    configure_channel(1, 0, 4, 6, 32'h1357_9bdf, 1);
    reg_write(REG_SLOT_CFG, 32'h5 | (4 << 16));
    reg_write(REG_CHAN_ENABLE, 32'h3);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    set_banks(1, 4, 2);
    wait_quiet_trigger();
    apply(1);
    set_banks(1, 6, 2);
    wait_quiet_trigger();
    apply(0);
    reg_expect(reg_chan_start(0), start0, '1, "CH0_START after a repeated apply");
    serve(1500);

    // axi_rst_n asserted in the cycles around an apply's action edge, from one before the write's handshake edge
    // to two after it: the apply that enables channel 2 takes effect completely or not at all
    for (int delay = -1; delay <= 2; delay++) begin
      stream_square(1, -70, 70, 40);
      restore_staging();
      configure_channel(2, delay & 1, 3 + (delay & 1), 5, 32'h0246_8ace + 32'(delay), delay == 0);
      set_banks(2, 8, 2);
      reg_write(REG_CHAN_ENABLE, 32'h7);
      apply_under_axi_reset(delay);
      serve(1500);
      stream_level(1, -70);
      drain();
      wait_smp(50);
      check_quiet_state();
      restore_staging();
      if (shadow[REG_CHAN_ENABLE][2]) begin
        reg_write(REG_CHAN_ENABLE, 32'h3);
        apply(0);
      end
    end
    stop_traffic_and_check();
  endtask

  // staging written again from the shadow copy after an AXI reset
  task automatic restore_staging();
    foreach (shadow[addr])
      if (staging[addr] != shadow[addr])
        reg_write(addr, shadow[addr]);
  endtask

  task automatic apply_under_axi_reset(int delay);
    bit [31:0] start_before;
    bit [31:0] value;
    bit [31:0] staged [bit [11:0]];
    bit [3:0] enabled_before;
    bit refused;
    longint ts_low;
    longint ts_high;
    refused = apply_refused();
    if (refused)
      fail("bench: the apply under axi_rst_n would be refused");
    staged = staging;
    enabled_before = shadow[REG_CHAN_ENABLE][3:0];
    reg_read(reg_chan_start(2), start_before);
    wait_quiet_trigger();
    ts_low = now_ts();
    fork
      axi_write(REG_CTRL, CMD_APPLY, 4'hf, 0);
      begin
        forever begin
          @(negedge axi_clk);
          if (s_axi_wvalid && s_axi_wready === 1'b1)
            break;
        end
        if (delay < 0)
          #1.3;
        else begin
          @(posedge axi_clk);
          repeat (delay) @(posedge axi_clk);
          #4.3;
        end
        axi_rst_n = 0;

        // IRQ_STATUS clears as the AXI domain enters reset, two axi_clk edges later
        seg_clear_ts = now_ts() + 8;
      end
    join
    s_axi_bready = 0;
    ts_high = now_ts();
    repeat (6) @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_n = 1;
    staging_defaults();
    repeat (4) @(posedge axi_clk);

    // CHk_START moves only if the apply acted, and then every staged value reached the shadow copy
    reg_read(reg_chan_start(2), value);
    if (verbose)
      $display("bench: apply with axi_rst_n %0d cycles after the handshake edge %0s", delay,
               value != start_before ? "acted" : "did not act");
    if (value != start_before)
      take_apply(staged, enabled_before, ts_low, ts_high);
  endtask

  // keep applies away from trigger events, whose state an apply may reset
  task automatic wait_quiet_trigger();
    while (wave_kind[1] == WAVE_SQUARE && ((2 * smp_edges) % (2 * wave_half_period[1])) > wave_half_period[1] / 2)
      @(posedge smp_clk);
  endtask

  task automatic test_reset_rd();
    bit [31:0] value;
    bit [31:0] state;
    longint head;
    longint releases;
    start_traffic();
    serve(2500);
    wait_mid_program(30, 40);

    // assert off the clock edges, mid-program
    @(posedge rd_clk);
    #3.7;
    rd_rst_n = 0;
    auto_program = 0;

    // words taken before the read side enters reset, at the second rd_clk edge, are normal transfers
    repeat (2) @(posedge rd_clk);
    #8;
    drop_expectations();
    wait_smp(10);
    reg_expect(REG_STATUS, 32'h20, 32'h20, "STATUS with the read side in reset");

    // the abandoned program releases every entry it read a word from before busy clears
    value = 32'h1;
    for (int poll = 0; poll < 16 && value[0]; poll++)
      reg_read(REG_RD_STATUS, value);
    reg_read(REG_DIR_STATE, state);
    if (value[3:0] != 4'b1000)
      fail($sformatf("RD_STATUS %h after rd_rst_n abandoned a program", value));
    releases = program_loops.released_after_stop(longint'(value[31:16]));
    if (verbose)
      $display("bench: abandoned after %0d reads of %0d, releasing %0d entries", value[31:16], program_words, releases);
    if (state[5:0] != 6'(dir_head + releases))
      fail($sformatf("DIR_STATE %h once the abandoned program is no longer busy, %0d reads issued: expected head %0d",
                     state, value[31:16], (dir_head + releases) % 64));
    reg_read(REG_IRQ_STATUS, value);
    if (!value[4])
      fail($sformatf("IRQ_STATUS %h: rd_abandoned not set", value));
    reg_write(REG_IRQ_STATUS, 32'h1f);
    head = dir_head + longint'(6'(state[5:0] - 6'(dir_head)));
    release_entries(head - dir_head);
    program_running = 0;
    rd_program_open = 0;
    rd_steady = 0;
    rd_figure_window = 0;
    serve(300);

    // the abandoned program neither ends nor releases a slot later
    reg_read(REG_RD_STATUS, value);
    if (value[3:0] != 4'b1000)
      fail($sformatf("RD_STATUS %h while the read side stays in reset", value));
    reg_read(REG_IRQ_STATUS, value);
    if (value[2:1] != 0)
      fail($sformatf("IRQ_STATUS %h: an abandoned program ended", value));
    reg_read(REG_DIR_STATE, value);
    if (value[5:0] != state[5:0])
      fail($sformatf("DIR_STATE %h, head %0d at the abandon: released after it", value, state[5:0]));

    // ready is high from the release on, so the first valid word is taken at once
    rd_ready_mode = 0;
    @(negedge rd_clk);
    rd_rst_n = 1;
    value = 32'h20;
    while (value[5])
      reg_read(REG_STATUS, value);
    auto_program = 1;
    serve(2500);
    rd_ready_mode = 1;
    stop_traffic_and_check();
  endtask

  task automatic wait_armed(int limit_cycles = 6000);
    bit [31:0] value;
    int waited;
    value = 0;
    waited = 0;
    while (!value[0] && waited < limit_cycles) begin
      serve(32);
      waited += 32;
      reg_read(REG_STATUS, value);
    end
    if (!value[0])
      fail($sformatf("trigger not armed after %0d cycles (STATUS %h)", waited, value));
  endtask

  task automatic wait_all_closed(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (dir_verified < dir_list.size() && waited < limit_cycles) begin
      serve(64);
      waited += 64;
    end
    if (dir_verified < dir_list.size())
      fail($sformatf("%0d directory entries never closed", dir_list.size() - dir_verified));
  endtask

  task automatic run_program(readout_program loops);
    start_program(loops);
    finish_program();
  endtask

  // ring segments, bank 11, loop programs, smallest bounds, index errors and a full directory
  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] refused;
    readout_program loops;
    longint first;
    longint available;
    longint base;
    bit mid_slot;
    segment_entry e;
    stream_tone(0, 110, 0.0271);
    stream_level(1, -70);
    configure_channel(0, 0, 3, 4, 32'h0300_0000, 1);
    configure_channel(1, 1, 1, 25, 32'h8000_0000);
    configure_channel(2, 0, 4, 5, 32'h0123_4567);
    configure_channel(3, 0, 3, 3, 32'hfedc_ba98);
    set_banks(2, 6, 3);
    set_banks(3, 11, 1);
    reg_write(REG_SLOT_CFG, 32'h4 | (5 << 16));
    reg_write(REG_CHAN_ENABLE, 32'hf);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    apply(0);
    rd_ready_mode = 2;
    wait_smp(20);
    stream_square(1, -70, 70, 30);

    // the first group's program stalls on rd_ready while the directory fills
    while (decisions.size() == 0)
      serve(16);
    loops = new(0);
    loops.bound[3] = 3;
    loops.stride[3] = 16;
    loops.bound[4] = 15;
    loops.stride[4] = 1;
    start_program(loops);
    value = 0;
    while (value[14:8] < 61) begin
      serve(64);
      reg_read(REG_DIR_STATE, value);
    end
    serve(200);
    reg_expect(REG_STATUS, 32'h4, 32'h7, "directory full");
    reg_read(REG_TRIG_REFUSED, refused);
    serve(600);
    reg_read(REG_TRIG_REFUSED, value);
    if (value <= refused)
      fail("events with a full directory were not refused");
    stream_level(1, -70);
    rd_ready_mode = 1;
    rd_ready_percent = 80;
    finish_program();
    wait_all_closed();

    // abort a program that rd_ready holds back
    rd_ready_mode = 2;
    loops = new(0);
    loops.bound[3] = 9;
    loops.stride[3] = 16;
    loops.bound[4] = 15;
    loops.stride[4] = 1;
    start_program(loops);
    wait_smp(300);
    abort_program();

    // the same with the program's last index waiting behind a full fifo, so rd_last must never come
    rd_ready_mode = 2;
    loops = new(0);
    loops.bound[4] = 17;
    loops.stride[4] = 1;
    start_program(loops);
    wait_smp(300);
    abort_program();
    rd_ready_mode = 1;

    // three ring segments of channel 3 in bank 11, each from its oldest word
    available = dir_list.size() - dir_head;
    first = -1;
    for (longint i = 0; i < available; i++)
      if (dir_list[dir_head + i].chan == 3) begin
        first = i;
        break;
      end
    mid_slot = 0;
    for (int n = 0; n < 3; n++) begin
      e = dir_list[dir_head + first + 4 * n];
      if (first < 0 || e.chan != 3 || e.start / 512 != 11)
        fail("bench: channel 3 entries not where expected");
      if (e.start != e.slot_base)
        mid_slot = 1;
    end
    if (!mid_slot)
      fail("bench: no channel 3 segment starts mid-slot");
    loops = new(int'(first) * 16);
    loops.bound[3] = 2;
    loops.stride[3] = 64;
    loops.bound[4] = 15;
    loops.stride[4] = 1;
    run_program(loops);

    // newest word first through the next channel 3 segment
    available = dir_list.size() - dir_head;
    first = -1;
    for (longint i = 0; i < available; i++)
      if (dir_list[dir_head + i].chan == 3) begin
        first = i;
        break;
      end
    loops = new(int'(first) * 16 + 15);
    loops.bound[4] = 15;
    loops.stride[4] = -1;
    run_program(loops);

    // every bound 0: one word, and it is the last
    loops = new(16 + 7);
    run_program(loops);

    // five levels with mixed strides
    loops = new(20);
    loops.bound[0] = 1;
    loops.stride[0] = 48;
    loops.bound[1] = 1;
    loops.stride[1] = -16;
    loops.bound[2] = 2;
    loops.stride[2] = 5;
    loops.bound[4] = 3;
    loops.stride[4] = 1;
    run_program(loops);

    // a stride that leaves the directory after two words. The index error programs have no release level, so
    // the entries they read stay for the next case.
    available = dir_list.size() - dir_head;
    if (available < 33)
      fail($sformatf("bench: only %0d entries left for the index error case", available));
    loops = new(0, 7);
    loops.bound[4] = 2;
    loops.stride[4] = 512;
    run_program(loops);

    // an index below 0 after two words, and a negative start
    loops = new(35, 7);
    loops.bound[4] = 2;
    loops.stride[4] = -20;
    run_program(loops);
    loops = new(-1, 7);
    loops.bound[0] = 7;
    loops.stride[0] = 1;
    run_program(loops);

    // more index errors after valid reads, under changing readout back-pressure
    for (int n = 0; n < 12; n++) begin
      rd_ready_percent = 30 + 20 * (n % 4);
      loops = new(error_starts[n % 6], 5 + n % 3);
      loops.bound[3 - n % 2] = error_bounds[n % 6];
      loops.stride[3 - n % 2] = error_strides[n % 6];
      run_program(loops);
    end
    rd_ready_percent = 80;

    drain();
    wait_smp(50);
    check_quiet_state();
  endtask

  // abort a running program once rd_ready has held it back, then drain what was read
  task automatic abort_program();
    bit [31:0] status;
    longint delivered;
    longint releases;
    longint seen;
    int quiet;
    reg_read(REG_RD_STATUS, status);
    if (status[3:0] != 4'b0001)
      fail($sformatf("RD_STATUS %h while a program is held back", status));
    reg_expect(REG_STATUS, 32'h4, 32'h4, "rd_busy while a program runs");
    rd_steady = 0;
    rd_aborted = 1;
    reg_write(REG_CTRL, CMD_RD_ABORT);
    rd_ready_mode = 0;
    quiet = 0;
    seen = rd_transfers;
    while (quiet < 200) begin
      wait_smp(10);
      quiet += 10;
      if (rd_transfers != seen) begin
        seen = rd_transfers;
        quiet = 0;
      end
    end
    delivered = program_words - expect_entry.size();
    if (expect_entry.size() == 0)
      fail("bench: the aborted program had already finished");
    drop_expectations();
    reg_read(REG_RD_STATUS, status);
    if (status[3:0] != 4'b0000 || status[31:16] != 16'(delivered))
      fail($sformatf("RD_STATUS %h after an abort, %0d words delivered", status, delivered));
    reg_read(REG_IRQ_STATUS, status);
    if (status[2:1] != 0)
      fail($sformatf("IRQ_STATUS %h after an abort", status));
    releases = program_loops.released_after_stop(delivered);
    release_entries(releases);
    reg_read(REG_DIR_STATE, status);
    if (status[5:0] != 6'(dir_head))
      fail($sformatf("DIR_STATE %h after an abort, expected head %0d", status, dir_head % 64));
    program_running = 0;
    rd_program_open = 0;
    rd_steady = 0;
    rd_figure_window = 0;
  endtask

  int error_starts [6] = '{19, 7, 12, 26, 40, 4};
  int error_bounds [6] = '{3, 2, 2, 3, 2, 1};
  int error_strides [6] = '{-8, -4, -7, -9, -21, -5};

  // one slot per channel: WAIT after the first close, drops counted, release by readout
  task automatic test_wait();
    bit [31:0] value;
    bit [31:0] drops;
    bit [31:0] later;
    readout_program loops;
    segment_entry first;
    segment_entry second;
    longint w_close;
    longint offset;
    first = null;
    second = null;
    stream_tone(0, 100, 0.009);
    stream_level(1, -70);
    configure_channel(0, 0, 3, 5, 32'h0280_0000);
    configure_channel(2, 1, 5, 6, 32'h0011_0000, 1);
    configure_channel(3, 0, 3, 6, 32'h0011_0000, 1);
    set_banks(0, 4, 1);
    set_banks(2, 8, 2);
    set_banks(3, 10, 2);
    reg_write(REG_SLOT_CFG, 32'h9 | (8 << 16));
    reg_write(REG_CHAN_ENABLE, 32'hd);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    wait_armed();
    stream_level(1, 70);
    wait_smp(40);
    poll_trigger();
    stream_level(1, -70);
    wait_all_closed();
    foreach (dir_list[i])
      if (dir_list[i].chan == 0 && first == null)
        first = dir_list[i];
    w_close = first.first_word + slot_size - 1;

    // channel 0 holds its only slot: WAIT, dropping words, and the trigger refuses
    reg_read(reg_chan_status(0), drops);
    if (drops[17:0] != 18'h20001 || drops[31:20] == 0)
      fail($sformatf("CH0_STATUS %h with its only slot held", drops));
    reg_read(reg_chan_status(2), value);
    if (value[17:0] != 18'h00001)
      fail($sformatf("CH2_STATUS %h with one of two slots held", value));
    reg_expect(REG_STATUS, 32'h0, 32'h3, "capture not ready while a channel waits");
    stream_level(1, 70);
    wait_smp(200);
    stream_level(1, -70);
    reg_read(reg_chan_status(0), later);
    if (later[31:20] < drops[31:20] + 20 || later[31:20] > drops[31:20] + 30)
      fail($sformatf("drop count went from %0d to %0d over 200 cycles", drops[31:20], later[31:20]));
    reg_expect(REG_TRIG_COUNT, 1, '1, "no decision while a channel waits");

    // reading both segments releases the slots
    loops = new(0);
    loops.bound[3] = 2;
    loops.stride[3] = slot_size;
    loops.bound[4] = slot_size - 1;
    loops.stride[4] = 1;
    run_program(loops);
    reg_read(reg_chan_status(0), drops);
    if (drops[17:0] != 0)
      fail($sformatf("CH0_STATUS %h after its slot was released", drops));
    wait_smp(100);
    reg_read(reg_chan_status(0), later);
    if (later[31:20] != drops[31:20])
      fail($sformatf("drop count moved from %0d to %0d in RING", drops[31:20], later[31:20]));

    // the next segment's start tells where the ring began again, after exactly the dropped words
    wait_armed();
    stream_level(1, 70);
    wait_smp(40);
    poll_trigger();
    stream_level(1, -70);
    wait_all_closed();
    foreach (dir_list[i])
      if (dir_list[i].chan == 0 && dir_list[i] != first && second == null)
        second = dir_list[i];
    offset = second.start - second.slot_base;
    if (modulo(second.first_word - (w_close + 1 + longint'(drops[31:20])), slot_size) != offset)
      fail($sformatf("segment after WAIT starts at offset %0d, but %0d words were counted as dropped", offset,
                     drops[31:20]));
    drain();
    wait_smp(50);
    check_quiet_state();
  endtask

  function automatic bit holds_segment(int k);
    for (longint i = dir_head; i < dir_verified; i++)
      if (dir_list[i].chan == k)
        return 1;
    return 0;
  endfunction

  // every channel at odd and even rates with clamped settings and segments that close on the mark word, then the
  // widest rate with the largest shift, in banks that another channel left
  task automatic test_chain();
    readout_program loops;
    longint ready;

    // the trigger source stays flat across every apply that enables or disables the trigger, because the bench
    // cannot tell the action edge to the cycle
    stream_level(0, -100);
    stream_noise(1, 0, 127);
    configure_channel(0, 0, 1, 4, 32'h89ab_cdef);
    configure_channel(1, 1, 6, 9, 32'h0123_4567, 1);
    configure_channel(2, 1, 12, 14, 32'h7fff_ffff);
    configure_channel(3, 0, 4, 8, 32'hd1b7_1759);
    set_banks(0, 4, 1);
    set_banks(1, 0, 3);
    reg_write(REG_SLOT_CFG, 32'h5 | (31 << 16));
    reg_write(REG_CHAN_ENABLE, 32'hf);
    set_trigger(1, 0, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    stream_tone(0, 100, 0.0137);
    rd_ready_mode = 1;
    rd_ready_percent = 90;
    auto_program = 1;
    auto_batch = 4;
    serve(14000);
    if (decisions.size() < 4)
      fail($sformatf("bench: only %0d decisions with every channel at P = S - 1", decisions.size()));
    stream_level(0, -100);
    drain();
    wait_smp(50);
    check_quiet_state();

    // channel 0 off, and channel 3 takes over its bank, then new slots and rates
    reg_write(REG_CHAN_ENABLE, 32'h0);
    set_trigger(0, 0, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    stream_level(0, 100);
    configure_channel(1, 1, 0, 4, 32'h3c3c_3c3c);
    configure_channel(2, 0, 63, 31, 32'h008e_a5c3);
    configure_channel(3, 1, 9, 10, 32'hffff_0001);
    set_banks(0, 11, 1);
    set_banks(1, 0, 4);
    set_banks(2, 11, 1);
    set_banks(3, 4, 7);
    reg_write(REG_SLOT_CFG, 32'h4 | (6 << 16));
    reg_write(REG_CHAN_ENABLE, 32'he);
    set_trigger(1, 0, MODE_FALLING, 10, 40, 0, 0, 0);
    apply(0);
    stream_tone(0, 100, 0.0137);
    serve(16000);

    // a channel switched off with segments still held cannot come back until they are read
    auto_program = 0;
    if (program_running)
      finish_program();
    while (!holds_segment(3) && decisions.size() < 40)
      serve(64);
    reg_write(REG_CHAN_ENABLE, 32'h6);
    apply(0);
    serve(4000);
    reg_write(REG_CHAN_ENABLE, 32'he);
    apply(1);
    if (decisions.size() < 8)
      fail($sformatf("bench: only %0d decisions in the chain run", decisions.size()));

    // the words around each mark with no release level, which keeps the segments, then one word of each, which
    // releases them at the end
    ready = 0;
    while (dir_head + ready < dir_verified && entry_closed(dir_list[dir_head + ready]) && ready < 12)
      ready++;
    loops = new(pre_len - 3, 7);
    loops.bound[3] = int'(ready) - 1;
    loops.stride[3] = slot_size;
    loops.bound[4] = 6;
    loops.stride[4] = 1;
    run_program(loops);

    // two segments newest word first under heavy back-pressure, then an index below 0
    rd_ready_percent = 25;
    loops = new(2 * slot_size - 2);
    loops.bound[4] = 2 * slot_size + 4;
    loops.stride[4] = -1;
    run_program(loops);
    rd_ready_percent = 90;
    ready = 0;
    while (dir_head + ready < dir_verified && entry_closed(dir_list[dir_head + ready]) && ready < 12)
      ready++;
    loops = new(slot_size - 1);
    loops.bound[4] = int'(ready) - 1;
    loops.stride[4] = slot_size;
    run_program(loops);

    // with the trigger quiet, the newest segment and then the oldest, while the entry after the newest is never
    // written
    stream_level(0, 100);
    wait_all_closed();
    ready = dir_list.size() - dir_head;
    loops = new((int'(ready) - 1) * slot_size);
    loops.bound[4] = 1;
    loops.stride[4] = -(int'(ready) - 1) * slot_size;
    run_program(loops);
    drain();
    wait_smp(50);
    check_quiet_state();
    apply(0);
    stream_tone(0, 100, 0.0137);
    serve(3000);
    stream_level(0, 100);
    drain();
    wait_smp(50);
    check_quiet_state();
  endtask

  // channels at R = 4 and R = 64: disable with a mark in flight, refused triggers, a step at a known sample
  task automatic test_r64();
    bit [31:0] value;
    longint step_edge;
    longint step_ts;
    longint slow_close;
    longint slow_mark;
    bit [31:0] refused;
    bit [31:0] count;
    longint decided;
    stream_noise(0, -40, 8);
    stream_level(1, -70);

    // the trigger armed with no channel enabled, then four channels at R = 4 with P = 256
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    wait_armed();
    for (int k = 0; k < 4; k++)
      configure_channel(k, k % 2, 3, 4 + k, 32'h0123_4567 * (k + 1));
    reg_write(REG_SLOT_CFG, 32'h9 | (256 << 16));
    reg_write(REG_CHAN_ENABLE, 32'hf);
    apply(0);

    // an edge 100 clocks after the apply is refused while the rings fill
    reg_read(REG_TRIG_REFUSED, refused);
    reg_read(REG_TRIG_COUNT, count);
    wait_smp(40);
    reg_expect(REG_STATUS, 32'h0, 32'h1, "armed 100 clocks after an apply that enabled channels");
    stream_level(1, 70);
    wait_smp(40);
    stream_level(1, -70);
    wait_smp(200);
    reg_expect(REG_TRIG_REFUSED, refused + 1, '1, "edge while the rings fill");
    reg_expect(REG_TRIG_COUNT, count, '1, "edge while the rings fill");
    reg_expect(REG_DIR_STATE, 0, 32'h7f00, "edge while the rings fill");

    // armed only once every ring holds P words, and the next edge gives four full segments
    value = 0;
    for (int poll = 0; poll < 400 && !value[0]; poll++) begin
      reg_read(REG_STATUS, value);
      for (int k = 0; k < 4; k++)
        if (value[0] && chan[k].words_ready_by(now_ts()) < pre_len)
          fail($sformatf("armed with %0d words of channel %0d made, P = %0d", chan[k].words_ready_by(now_ts()), k,
                         pre_len));
    end
    pulse_trigger();
    wait_all_closed();
    drain();
    wait_smp(50);
    check_quiet_state();

    // an apply that enables channels refuses a forced trigger in the same write
    reg_write(REG_CHAN_ENABLE, 32'h0);
    apply(0);
    wait_armed();
    reg_read(REG_TRIG_REFUSED, refused);
    reg_read(REG_TRIG_COUNT, count);
    reg_write(REG_CHAN_ENABLE, 32'h9);
    apply_extra = CMD_FORCE;
    apply(0);
    apply_extra = 0;
    forced_events++;
    wait_smp(50);
    reg_expect(REG_TRIG_REFUSED, refused + 1, '1, "force beside an apply that enables channels");
    reg_expect(REG_TRIG_COUNT, count, '1, "force beside an apply that enables channels");
    poll_trigger();
    reg_write(REG_CHAN_ENABLE, 32'h0);
    apply(0);
    check_quiet_state();

    configure_channel(0, 0, 3, 4, 32'h0400_0000, 1);
    configure_channel(3, 0, 63, 20, 32'h0400_0000);
    reg_write(REG_SLOT_CFG, 32'h4 | (2 << 16));
    reg_write(REG_CHAN_ENABLE, 32'h9);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    wait_armed();

    // forced decision, then channel 3 off while its mark is still in the filters
    decided = decisions.size();
    force_trigger();
    wait_smp(30);
    poll_trigger();
    if (decisions.size() != decided + 1)
      fail("forced decision not seen");
    wait_smp(150);
    reg_write(REG_CHAN_ENABLE, 32'h1);
    apply(0);
    wait_smp(100);
    reg_write(REG_CHAN_ENABLE, 32'h9);
    apply(0);
    serve(1500);
    check_quiet_state();

    // a rising step on the later sample of a known pair, judged on stream 0
    set_trigger(1, 0, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    wait_armed();
    step_edge = smp_edges + 6;
    pair_override[0][step_edge] = {8'd60, 8'hd8};
    for (longint e = step_edge + 1; e < step_edge + 12; e++)
      pair_override[0][e] = {8'd60, 8'd60};
    step_ts = 2 * (step_edge - record.edge_zero) + 1;
    wait_smp(10);
    stream_noise(0, 60, 8);
    wait_smp(30);
    poll_trigger();
    if (decisions.size() != decided + 2 || decisions[$] != step_ts)
      fail($sformatf("decision for the step at sample %0d not seen (%0d decisions, last %0d)", step_ts,
                     decisions.size(), decisions[$]));

    // edges every 100 cycles while channel 3 is still filling its segment
    stream_square(0, -40, 60, 100);
    slow_close = -1;
    foreach (dir_list[i])
      if (dir_list[i].chan == 3 && dir_list[i].ts == step_ts) begin
        slow_close = close_ts(dir_list[i]);
        slow_mark = dir_list[i].model.n0 + dir_list[i].model.last_sample_of_word(dir_list[i].first_word + pre_len);
      end
    while (now_ts() < slow_mark + 800)
      serve(32);
    reg_read(reg_chan_status(3), value);
    if (value[17:0] != 18'h10000)
      fail($sformatf("CH3_STATUS %h while its segment is past the mark", value));
    reg_expect(REG_STATUS, 32'h0, 32'h3, "not armed while a channel is in POST");
    while (now_ts() < slow_close - 600)
      serve(64);
    stream_noise(0, -40, 8);
    reg_read(REG_TRIG_REFUSED, value);
    if (value < 10)
      fail($sformatf("only %0d refused events while channel 3 was open", value));
    wait_all_closed();
    drain();
    wait_smp(50);
    check_quiet_state();

    // first words of channels 1 and 2 after reset and of channels 0 and 3 after their small signals, with a
    // trigger level that the streams never reach
    reg_write(REG_CHAN_ENABLE, 32'h0);
    set_trigger(1, 0, MODE_RISING, 127, 0, 0, 0, 0);
    apply(0);
    stream_noise(0, 0, 120);
    stream_tone(1, 120, 0.71);
    configure_channel(0, 0, 3, 4, 32'h1234_5679);
    configure_channel(1, 1, 3, 3, 32'h0ccc_cccd);
    configure_channel(2, 0, 15, 12, 32'h0765_4321);
    configure_channel(3, 1, 3, 5, 32'hf333_3333);
    first_words_after_enable(4'hf, 2);

    // again after the large signals, and at R = 64 on channel 3
    serve(400);
    configure_channel(1, 0, 3, 2, 32'h2aaa_aaab);
    configure_channel(2, 1, 3, 4, 32'h0000_0000);
    configure_channel(3, 0, 63, 20, 32'hc000_0001);
    first_words_after_enable(4'hf, 2);

    // a square of full-scale steps at 0 Hz on channel 1, whose half-band overshoot passes -32768 after every
    // falling step, captured around each rising step
    stream_square(1, -128, 127, 400);
    configure_channel(1, 1, 15, 11, 32'h0000_0000);
    reg_write(REG_SLOT_CFG, 32'h5 | (20 << 16));
    reg_write(REG_CHAN_ENABLE, 32'h3);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    low_clamps = 0;
    apply(0);
    auto_program = 1;
    auto_batch = 2;
    serve(8000);
    stream_level(1, -100);
    wait_all_closed();
    drain();
    wait_smp(50);
    check_quiet_state();
    if (low_clamps < 20)
      fail($sformatf("only %0d compared samples at -32768 in the saturation case", low_clamps));
  endtask

  // one segment of 16 words per channel, decided by the first of a train of events that starts just after the
  // apply that enables them, so the segments hold the channel's first words and show any filter state left from
  // before the reset. The train does not rest on the cycles from the write to the action edge, which the interface
  // leaves open.
  task automatic first_words_after_enable(bit [3:0] channels, int expected_early);
    longint decided;
    decided = decisions.size();
    for (int k = 0; k < 4; k++)
      early_words[k] = 0;
    early_word_limit = 8;
    reg_write(REG_SLOT_CFG, 32'h4);
    reg_write(REG_CHAN_ENABLE, 32'(channels));
    events_after_apply = 24;
    apply(0);
    events_after_apply = 0;
    serve(200);
    poll_trigger();
    if (decisions.size() != decided + 1)
      fail($sformatf("%0d decisions from the events after the enabling apply", decisions.size() - decided));
    wait_all_closed();
    drain();
    wait_smp(50);
    check_quiet_state();
    if (verbose)
      $display("bench: first 8 words compared per channel %p, %0d clamped at -32768", early_words, low_clamps);
    for (int k = 0; k < 4; k++)
      if (channels[k] && early_words[k] < expected_early)
        fail($sformatf("bench: only %0d of channel %0d's first 8 words compared after its enable", early_words[k], k));
    early_word_limit = 0;
    reg_write(REG_CHAN_ENABLE, 32'h0);
    apply(0);
    wait_smp(20);
  endtask

  // one rising edge on stream 1, which must make a decision
  task automatic pulse_trigger();
    longint decided;
    decided = decisions.size();
    stream_level(1, 70);
    wait_smp(40);
    poll_trigger();
    stream_level(1, -70);
    wait_smp(20);
    if (decisions.size() != decided + 1)
      fail($sformatf("no decision for an edge while the trigger was armed (%0d decisions)", decisions.size()));
  endtask

  // a running program stopped by rd_abort or discard, with what it read still delivered
  task automatic stop_program(int command);
    bit [31:0] status;
    longint delivered;
    longint releases;
    longint held;
    longint seen;
    int quiet;
    reg_read(REG_RD_STATUS, status);
    if (status[3:0] != 4'b0001)
      fail($sformatf("RD_STATUS %h while a program is held back", status));
    rd_steady = 0;
    rd_aborted = 1;
    held = dir_list.size() - dir_head;
    reg_write(REG_CTRL, command);
    rd_ready_mode = 0;
    quiet = 0;
    seen = rd_transfers;
    while (quiet < 200) begin
      wait_smp(10);
      quiet += 10;
      if (rd_transfers != seen) begin
        seen = rd_transfers;
        quiet = 0;
      end
    end
    delivered = program_words - expect_entry.size();
    if (expect_entry.size() == 0)
      fail("bench: the stopped program had already finished");
    drop_expectations();
    reg_read(REG_RD_STATUS, status);
    if (status[3:0] != 4'b0000 || status[31:16] != 16'(delivered))
      fail($sformatf("RD_STATUS %h after a stop command, %0d words delivered", status, delivered));
    reg_read(REG_IRQ_STATUS, status);
    if (status[2:1] != 0)
      fail($sformatf("IRQ_STATUS %h after a stop command", status));
    releases = command == CMD_DISCARD ? held : program_loops.released_after_stop(delivered);
    release_entries(releases);
    reg_read(REG_DIR_STATE, status);
    if (status[5:0] != 6'(dir_head) || status[14:8] != 7'(dir_list.size() - dir_head))
      fail($sformatf("DIR_STATE %h after a stop command, expected head %0d count %0d", status, dir_head % 64,
                     dir_list.size() - dir_head));
    program_running = 0;
    rd_program_open = 0;
    rd_steady = 0;
    rd_figure_window = 0;
  endtask

  // discard with no program running releases every entry held
  task automatic discard_entries();
    bit [31:0] value;
    reg_write(REG_CTRL, CMD_DISCARD);
    wait_smp(80);
    release_entries(dir_list.size() - dir_head);
    reg_read(REG_DIR_STATE, value);
    if (value[5:0] != 6'(dir_head) || value[14:8] != 0)
      fail($sformatf("DIR_STATE %h after discard, expected head %0d and no entry", value, dir_head % 64));
  endtask

  // DIR_STATE is read while at least this many words of a program are still to come, so its last index cannot
  // have been issued yet (16 words in the fifo and a few reads in flight)
  localparam int WORDS_AHEAD = 40;

  task automatic expect_no_release_before_end(string what);
    bit [31:0] value;
    bit [31:0] held;
    longint remaining;
    reg_read(REG_DIR_STATE, held);
    while (expect_entry.size() > WORDS_AHEAD) begin
      remaining = expect_entry.size();
      reg_read(REG_DIR_STATE, value);
      if (expect_entry.size() > WORDS_AHEAD && value != held)
        fail($sformatf("%s: DIR_STATE went from %h to %h with %0d words of the program still to come", what, held,
                       value, remaining));
    end
  endtask

  // slot release by loop level, early stops, discard, and reconfiguration with segments still listed
  task automatic test_release();
    bit [31:0] value;
    bit [31:0] drops;
    bit [31:0] state;
    bit [63:0] entry_value;
    readout_program loops;
    segment_entry e;
    longint count;
    int n_read;

    // channels 0, 1 and 3 with one bank of eight 64-word slots each
    stream_tone(0, 100, 0.0123);
    stream_level(1, -70);
    configure_channel(0, 0, 3, 5, 32'h0220_0000);
    configure_channel(1, 0, 3, 5, 32'h1357_9bdf, 1);
    configure_channel(3, 0, 3, 6, 32'hf0f0_0f0f);
    set_banks(0, 0, 1);
    set_banks(1, 1, 1);
    set_banks(3, 2, 1);
    reg_write(REG_SLOT_CFG, 32'h6 | (12 << 16));
    reg_write(REG_CHAN_ENABLE, 32'hb);
    set_trigger(1, 1, MODE_RISING, 0, 30, 0, 0, 0);
    apply(0);
    rd_ready_mode = 1;
    rd_ready_percent = 50;

    // eight triggers fill every slot, each after its ring has wrapped, so segments start mid-slot
    for (int n = 0; n < 8; n++) begin
      wait_armed();
      serve(600);
      pulse_trigger();
    end
    wait_all_closed();
    serve(200);
    check_quiet_state();
    reg_expect(REG_STATUS, 32'h0, 32'h3, "capture not ready while every slot is held");

    // one segment read twice with release at the end: both passes exact while its channel waits. The segment
    // is the first of the oldest three that starts mid-slot, and the entries skipped below it go at the end too.
    n_read = 0;
    while (n_read < 2 && dir_list[dir_head + n_read].start == dir_list[dir_head + n_read].slot_base)
      n_read++;
    e = dir_list[dir_head + n_read];
    if (e.start == e.slot_base)
      fail("bench: none of the oldest three segments starts mid-slot");
    loops = new(n_read * slot_size, 0);
    loops.bound[0] = 1;
    loops.stride[0] = 0;
    loops.bound[4] = slot_size - 1;
    loops.stride[4] = 1;
    start_program(loops);
    expect_no_release_before_end("segment read twice");
    finish_program();
    check_quiet_state();
    reg_read(reg_chan_status(e.chan), drops);
    serve(200);
    reg_read(reg_chan_status(e.chan), value);
    if (value[17:16] != 0 || value[31:20] != drops[31:20])
      fail($sformatf("CH%0d_STATUS %h then %h: capture did not resume after the release", e.chan, drops, value));

    // the same with release level 1: the second pass meets the entry its first pass released
    loops = new(0, 1);
    loops.bound[0] = 1;
    loops.stride[0] = 0;
    loops.bound[4] = slot_size - 1;
    loops.stride[4] = 1;
    run_program(loops);
    check_quiet_state();

    // stride 8 over three segments never reads offset S - 1, yet releases each after its pass
    loops = new(0, 4);
    loops.bound[3] = 2;
    loops.stride[3] = slot_size;
    loops.bound[4] = slot_size / 8 - 1;
    loops.stride[4] = 8;
    run_program(loops);
    check_quiet_state();

    // every channel has a free slot again, so the trigger rearms and a later segment closes
    wait_armed();
    pulse_trigger();
    wait_all_closed();
    check_quiet_state();

    // release level 7 reads two segments and releases nothing
    loops = new(0, 7);
    loops.bound[3] = 1;
    loops.stride[3] = slot_size;
    loops.bound[4] = slot_size - 1;
    loops.stride[4] = 1;
    run_program(loops);
    check_quiet_state();

    // one word of every segment held, all released at the end one per cycle: busy clears only once DIR_STATE
    // shows every release
    count = dir_list.size() - dir_head;
    loops = new(0, 0);
    loops.bound[4] = int'(count) - 1;
    loops.stride[4] = slot_size;
    start_program(loops);
    value = 32'h1;
    for (int poll = 0; poll < 40 && value[0]; poll++)
      reg_read(REG_RD_STATUS, value);
    reg_read(REG_DIR_STATE, state);
    if (value[1:0] != 2'b10 || state[14:8] != 0)
      fail($sformatf("RD_STATUS %h then DIR_STATE %h: %0d entries to be released before busy clears", value, state,
                     count));
    finish_program();
    check_quiet_state();

    // five more triggers for the early stops
    for (int n = 0; n < 5; n++) begin
      wait_armed();
      pulse_trigger();
    end
    wait_all_closed();

    // rd_abort after reads in twelve segments releases all twelve
    rd_ready_mode = 2;
    loops = new(0, 0);
    loops.bound[3] = 3;
    loops.stride[3] = 1;
    loops.bound[4] = 11;
    loops.stride[4] = slot_size + 1;
    start_program(loops);
    wait_smp(300);
    stop_program(CMD_RD_ABORT);
    rd_ready_mode = 1;
    check_quiet_state();

    // an index error after reads in two segments releases both
    count = dir_list.size() - dir_head;
    if (count < 2)
      fail($sformatf("bench: %0d entries left for the index error case", count));
    loops = new(slot_size + 16, 0);
    loops.bound[4] = 2;
    loops.stride[4] = -(slot_size + 6);
    run_program(loops);
    check_quiet_state();
    drain();
    wait_smp(50);
    check_quiet_state();

    // discard stops a running program and releases every entry held, read or not
    wait_armed();
    pulse_trigger();
    wait_armed();
    pulse_trigger();
    wait_all_closed();
    rd_ready_mode = 2;
    loops = new(0, 4);
    loops.bound[3] = 5;
    loops.stride[3] = slot_size;
    loops.bound[4] = slot_size - 1;
    loops.stride[4] = 1;
    start_program(loops);
    wait_smp(300);
    stop_program(CMD_DISCARD);
    rd_ready_mode = 1;
    check_quiet_state();

    // discard beside rd_start starts nothing
    reg_read(REG_RD_STATUS, state);
    reg_write(REG_CTRL, CMD_RD_START | CMD_DISCARD);
    wait_smp(100);
    reg_expect(REG_RD_STATUS, state, '1, "RD_STATUS after rd_start beside discard");

    // channel 0 with two closed, unread segments in banks 0 to 2, then disabled
    reg_write(REG_CHAN_ENABLE, 32'h0);
    apply(0);
    set_banks(0, 0, 3);
    reg_write(REG_CHAN_ENABLE, 32'h1);
    apply(0);
    wait_armed();
    pulse_trigger();
    wait_armed();
    pulse_trigger();
    wait_all_closed();
    reg_write(REG_CHAN_ENABLE, 32'h0);
    apply(0);

    // channel 1 may not take those banks, nor may the slot size or pre-trigger length change
    set_banks(1, 0, 6);
    reg_write(REG_CHAN_ENABLE, 32'h2);
    apply(1);
    set_banks(1, 3, 3);
    reg_write(REG_CHAN_ENABLE, 32'h0);
    reg_write(REG_SLOT_CFG, 32'h5 | (12 << 16));
    apply(1);
    reg_write(REG_SLOT_CFG, 32'h6 | (13 << 16));
    apply(1);
    reg_write(REG_SLOT_CFG, 32'h6 | (12 << 16));

    // the refused applies left the directory and the data as they were
    for (longint i = dir_head; i < dir_list.size(); i++) begin
      read_dir_entry(int'(i % 64), entry_value);
      if (entry_value !== dir_list[i].packed_entry())
        fail($sformatf("directory entry %0d after the refused applies: expected %h, read %h", i,
                       dir_list[i].packed_entry(), entry_value));
    end
    check_quiet_state();
    loops = new(0, 7);
    loops.bound[3] = 1;
    loops.stride[3] = slot_size;
    loops.bound[4] = slot_size - 1;
    loops.stride[4] = 1;
    run_program(loops);

    // after discard the same apply is accepted, and channel 1 captures in banks 0 to 5
    discard_entries();
    check_quiet_state();
    set_banks(1, 0, 6);
    reg_write(REG_CHAN_ENABLE, 32'h2);
    apply(0);
    wait_armed();
    pulse_trigger();
    wait_all_closed();
    if (dir_list[$].start / 512 > 5)
      fail("bench: channel 1's segment is not in banks 0 to 5");
    drain();
    wait_smp(50);
    check_quiet_state();

    // a 512-word slot whose trigger comes just after the ring holds P words, read whole
    reg_write(REG_CHAN_ENABLE, 32'h0);
    apply(0);
    reg_write(REG_SLOT_CFG, 32'h9 | (100 << 16));
    reg_write(REG_CHAN_ENABLE, 32'h4);
    apply(0);
    value = 0;
    for (int poll = 0; poll < 400 && !value[0]; poll++)
      reg_read(REG_STATUS, value);
    pulse_trigger();
    e = dir_list[$];
    if (e.first_word > 16 || e.first_word + pre_len >= slot_size)
      fail($sformatf("bench: the segment's oldest word is word %0d of the ring, not just after P", e.first_word));
    if (e.start != e.slot_base + e.first_word)
      fail($sformatf("bench: entry start %0d for a ring that never wrapped", e.start));
    wait_all_closed();
    drain();
    wait_smp(50);
    check_quiet_state();
  endtask

  // each of these tasks has one body, run by its own process, because the simulator copies a task into every
  // caller, and a bench that calls them from hundreds of places would not compile in reasonable time.
  bit reg_go;
  bit reg_done;
  bit reg_is_write;
  bit [11:0] reg_addr;
  bit [31:0] reg_data;
  bit [3:0] reg_strb;
  int reg_order;
  bit [31:0] reg_result;

  initial begin : register_engine
    reg_go = 0;
    reg_done = 0;
    forever begin
      wait (reg_go);
      reg_go = 0;
      if (reg_is_write)
        reg_write_body(reg_addr, reg_data, reg_strb, reg_order);
      else
        reg_read_body(reg_addr, reg_result);
      reg_done = 1;
    end
  end

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf, int order = -1);
    reg_is_write = 1;
    reg_addr = addr;
    reg_data = data;
    reg_strb = strb;
    reg_order = order;
    reg_go = 1;
    wait (reg_done);
    reg_done = 0;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    reg_is_write = 0;
    reg_addr = addr;
    reg_go = 1;
    wait (reg_done);
    reg_done = 0;
    data = reg_result;
  endtask

  bit apply_go;
  bit apply_done;
  bit apply_expect;
  bit serve_go;
  bit serve_done;
  int serve_cycles;
  bit start_go;
  bit start_done;
  readout_program start_loops;
  bit start_write;
  bit finish_go;
  bit finish_done;
  int finish_timeout;

  initial begin : apply_engine
    apply_go = 0;
    apply_done = 0;
    forever begin
      wait (apply_go);
      apply_go = 0;
      apply_body(apply_expect);
      apply_done = 1;
    end
  end

  initial begin : serve_engine
    serve_go = 0;
    serve_done = 0;
    forever begin
      wait (serve_go);
      serve_go = 0;
      serve_body(serve_cycles);
      serve_done = 1;
    end
  end

  initial begin : start_engine
    start_go = 0;
    start_done = 0;
    forever begin
      wait (start_go);
      start_go = 0;
      start_program_body(start_loops, start_write);
      start_done = 1;
    end
  end

  initial begin : finish_engine
    finish_go = 0;
    finish_done = 0;
    forever begin
      wait (finish_go);
      finish_go = 0;
      finish_program_body(finish_timeout);
      finish_done = 1;
    end
  end

  task automatic apply(bit expect_refusal = 0);
    apply_expect = expect_refusal;
    apply_go = 1;
    wait (apply_done);
    apply_done = 0;
  endtask

  task automatic serve(int cycles);
    serve_cycles = cycles;
    serve_go = 1;
    wait (serve_done);
    serve_done = 0;
  endtask

  task automatic start_program(readout_program loops, bit write_registers = 1);
    start_loops = loops;
    start_write = write_registers;
    start_go = 1;
    wait (start_done);
    start_done = 0;
  endtask

  task automatic finish_program(int timeout_cycles = 3000);
    finish_timeout = timeout_cycles;
    finish_go = 1;
    wait (finish_done);
    finish_done = 0;
  endtask

  // bench top
  initial begin
    smp_rst_n = 0;
    axi_rst_n = 0;
    rd_rst_n = 0;
    #1;
    start_design();
    if (test_name != "regs")
      write_reset_values();
    case (test_name)
      "regs": test_regs();
      "trigger": test_trigger();
      "idle": test_idle();
      "workload": test_workload();
      "reset_smp": test_reset_smp();
      "reset_axi": test_reset_axi();
      "reset_rd": test_reset_rd();
      "ring": test_ring();
      "r64": test_r64();
      "wait": test_wait();
      "chain": test_chain();
      "release": test_release();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (expect_entry.size() != 0)
      fail($sformatf("%0d readout words expected but not delivered", expect_entry.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 2_000_000;
    #1;
    if ($value$plusargs("watchdog_ns=%d", limit_ns))
      ;
    #(limit_ns * 1.0);
    $display("BENCH FAIL watchdog at %0t ns", $realtime);
    $finish;
  end

endmodule
