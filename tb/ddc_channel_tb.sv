module ddc_channel_tb;

  import channel_model_pkg::*;
  import channel_cycle_model_pkg::*;

  // design ports
  logic        smp_clk;
  logic        rst_n;
  logic [15:0] adc0_data;
  logic [15:0] adc1_data;
  logic        trig_valid;
  logic        trig_pos;
  wire  [63:0] out_data;
  wire         out_valid;
  wire         out_mark;
  wire         out_mark_pos;
  logic [1:0]  chan_id;
  logic        cfg_stream_sel;
  logic [31:0] cfg_fcw;
  logic [5:0]  cfg_decim;
  logic [4:0]  cfg_cic_shift;
  logic        cfg_pattern;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  // scan_out is not compared. It is tied low in the RTL, and in the stitched netlist, which runs with scan_en
  // at 0, it follows the last flop of each chain.
  ddc_channel dut (
    .smp_clk        (smp_clk),
    .rst_n          (rst_n),
    .adc0_data      (adc0_data),
    .adc1_data      (adc1_data),
    .trig_valid     (trig_valid),
    .trig_pos       (trig_pos),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_mark       (out_mark),
    .out_mark_pos   (out_mark_pos),
    .chan_id        (chan_id),
    .cfg_stream_sel (cfg_stream_sel),
    .cfg_fcw        (cfg_fcw),
    .cfg_decim      (cfg_decim),
    .cfg_cic_shift  (cfg_cic_shift),
    .cfg_pattern    (cfg_pattern),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name;
  real period_ns;
  int errors;
  int fail_limit;
  int seed;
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

  initial begin
    errors = 0;
    if (!$value$plusargs("fail_limit=%d", fail_limit))
      fail_limit = 30;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    taps = hb_coeff_pkg::HB_TAPS_DEFAULT;
    coeff = new[taps];
    for (int i = 0; i < taps; i++)
      coeff[i] = int'(hb_coeff_pkg::hb_coeff(taps, i));
  end

  // bench random numbers, independent of the simulator's seed
  bit [31:0] random_state;

  function automatic int unsigned random_word();
    bit [31:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // clocks: the root clock runs always, and the partition's clock passes a gate that opens and closes just after
  // a root edge, as the top's root gate does. The time of each partition edge is noted before the edge.
  logic root_clk;
  bit gate_open;
  realtime last_edge_ns;
  realtime reset_fall_ns;
  longint partition_edges;
  longint root_edges;

  initial begin
    root_clk = 0;
    smp_clk = 0;
    gate_open = 0;
    last_edge_ns = -1.0;
    partition_edges = 0;
    root_edges = 0;
    #1;
    forever begin
      #(period_ns / 2.0);
      if (gate_open) begin
        last_edge_ns = $realtime;
        partition_edges++;
      end
      root_edges++;
      root_clk = 1;
      smp_clk = gate_open;
      #(period_ns / 2.0);
      root_clk = 0;
      smp_clk = 0;
    end
  end

  // stimulus, one 8-bit sample stream per ADC input
  localparam int WAVE_LEVEL = 0;
  localparam int WAVE_NOISE = 1;
  localparam int WAVE_FULL = 2;
  localparam int WAVE_SQUARE = 3;
  localparam int WAVE_TONE = 4;

  int wave_kind [2];
  int wave_level [2];
  int wave_amplitude [2];
  int wave_low [2];
  int wave_high [2];
  int wave_half_period [2];
  real wave_step [2];
  bit [31:0] noise_state [2];
  longint sample_count;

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
      WAVE_FULL: return next_noise(stream, 1) > 0 ? 127 : (next_noise(stream, 1) == 0 ? wave_level[stream] : -128);
      WAVE_SQUARE: return ((count / wave_half_period[stream]) % 2) ? wave_high[stream] : wave_low[stream];
      WAVE_TONE: return clamp8(wave_level[stream] + int'($floor(wave_amplitude[stream] * $sin(wave_step[stream] * count) + 0.5))
                               + next_noise(stream, 3));
      default: return clamp8(wave_level[stream]);
    endcase
  endfunction

  function automatic void stream_level(int stream, int level);
    wave_kind[stream] = WAVE_LEVEL;
    wave_level[stream] = level;
  endfunction

  function automatic void stream_noise(int stream, int level, int amplitude);
    wave_kind[stream] = WAVE_NOISE;
    wave_level[stream] = level;
    wave_amplitude[stream] = amplitude;
  endfunction

  // full scale of either sign at random, with an occasional sample at the given level
  function automatic void stream_full(int stream, int level);
    wave_kind[stream] = WAVE_FULL;
    wave_level[stream] = level;
  endfunction

  function automatic void stream_square(int stream, int low, int high, int half_period);
    wave_kind[stream] = WAVE_SQUARE;
    wave_low[stream] = low;
    wave_high[stream] = high;
    wave_half_period[stream] = half_period;
  endfunction

  function automatic void stream_tone(int stream, int level, int amplitude, real step);
    wave_kind[stream] = WAVE_TONE;
    wave_level[stream] = level;
    wave_amplitude[stream] = amplitude;
    wave_step[stream] = step;
  endfunction

  function automatic bit [15:0] next_pair(int stream);
    int early;
    int late;
    early = wave_sample(stream, sample_count);
    late = wave_sample(stream, sample_count + 1);
    return {8'(late), 8'(early)};
  endfunction

  // model and what the runs reached
  channel_cycle_model model;
  bit [4:0] cfg_shift_set;
  int trigger_percent;
  int trigger_phase;
  bit trigger_position;
  bit trigger_noise;
  longint releases;
  longint words_checked;
  longint first_words_checked;
  longint marks_at [2];
  longint clamps_high;
  longint clamps_low;
  int rates_seen [int];
  bit checking;

  initial begin
    for (int s = 0; s < 2; s++) begin
      wave_kind[s] = WAVE_LEVEL;
      wave_level[s] = 0;
      wave_amplitude[s] = 0;
      wave_low[s] = 0;
      wave_high[s] = 0;
      wave_half_period[s] = 1;
      wave_step[s] = 0.0;
    end
    sample_count = 0;
    trigger_percent = 0;
    trigger_phase = -1;
    trigger_position = 0;
    trigger_noise = 0;
    releases = 0;
    words_checked = 0;
    first_words_checked = 0;
    marks_at[0] = 0;
    marks_at[1] = 0;
    clamps_high = 0;
    clamps_low = 0;
    checking = 0;
    reset_fall_ns = 0;
  end

  // every output changes only just after a partition edge, or when rst_n falls
  always @(out_data or out_valid or out_mark or out_mark_pos) begin
    if (checking && $realtime != last_edge_ns && $realtime != reset_fall_ns)
      fail($sformatf("output changed at %0.3f ns, away from the last smp_clk edge at %0.3f ns", $realtime,
                     last_edge_ns));
  end

  function automatic void note_word(bit [63:0] word);
    words_checked++;
    if (model.next_word <= 2)
      first_words_checked++;
    for (int lane = 0; lane < 4; lane++) begin
      if (word[16 * lane +: 16] == 16'h7fff)
        clamps_high++;
      if (word[16 * lane +: 16] == 16'h8000)
        clamps_low++;
    end
  endfunction

  function automatic void compare_outputs();
    if (out_valid !== model.valid)
      fail($sformatf("out_valid %b, model %b (edge %0d after the release, R = %0d)", out_valid, model.valid,
                     model.edges, model.rate));
    if (out_data !== model.data)
      fail($sformatf("out_data %h, model %h (edge %0d after the release, word %0d, R = %0d)", out_data, model.data,
                     model.edges, model.next_word - 1, model.rate));
    if (out_mark !== model.mark)
      fail($sformatf("out_mark %b, model %b (edge %0d after the release, word %0d)", out_mark, model.mark,
                     model.edges, model.next_word - 1));
    if (out_mark_pos !== model.mark_pos)
      fail($sformatf("out_mark_pos %b, model %b (edge %0d after the release, word %0d)", out_mark_pos,
                     model.mark_pos, model.edges, model.next_word - 1));
  endfunction

  // one root clock cycle: pins driven just after an edge, outputs judged just after the next
  task automatic step(real reset_at = -1.0);
    bit [15:0] pair0;
    bit [15:0] pair1;
    bit trigger;
    bit position;
    bit clocked;
    longint edges_before;
    string complaint;

    pair0 = next_pair(0);
    pair1 = next_pair(1);
    sample_count += 2;
    trigger = 0;
    position = random_below(2) == 1;
    if (rst_n && model.running && gate_open && model.edges >= 4 && !model.mark_in_flight()) begin
      if (trigger_phase >= 0) begin
        trigger = (model.edges - 4) % (2 * model.rate) == trigger_phase;
        position = trigger_position;
      end else if (trigger_percent > 0 && random_below(1000) < 10 * trigger_percent)
        trigger = 1;
    end
    if (!rst_n && trigger_noise)
      trigger = random_below(2) == 1;
    adc0_data = pair0;
    adc1_data = pair1;
    trig_valid = trigger;
    trig_pos = position;

    edges_before = partition_edges;
    if (reset_at > 0.0) begin
      #(reset_at * period_ns);
      assert_reset();
    end
    @(posedge root_clk);
    #(period_ns * 0.25);
    clocked = partition_edges != edges_before;

    if (clocked && model.running) begin
      complaint = model.clock(pair0, pair1, trigger, position);
      if (complaint != "")
        fail({"bench: ", complaint});
      if (!model.delay_known() && out_valid === 1'b1) begin
        complaint = model.learn();
        if (complaint != "")
          fail(complaint);
      end
      if (model.valid)
        note_word(model.data);
      if (model.valid && model.mark)
        marks_at[model.mark_pos]++;
      if (!model.delay_known() && model.edges > model.first_word_deadline()) begin
        fail($sformatf("no word by edge %0d after the release (R = %0d)", model.edges, model.rate));
        report_run();
      end
    end
    compare_outputs();
    if (errors > fail_limit)
      report_run();
  endtask

  task automatic run(longint cycles);
    repeat (cycles)
      step();
  endtask

  // run until the given number of further words is due, or the first word's deadline has passed
  task automatic run_words(int count);
    longint target;
    longint limit;
    target = model.words_out + count;
    limit = longint'(2 * model.rate) * (count + 1) + 2 * model.latest_delay;
    while (model.words_out < target && limit > 0) begin
      step();
      limit--;
    end
  endtask

  // run until the mark in flight has left
  task automatic run_mark_out();
    while (model.mark_in_flight() && model.running)
      step();
  endtask

  // configuration and reset
  task automatic configure(int channel, bit stream_sel, bit pattern, int decim, int shift, bit [31:0] fcw);
    if (rst_n)
      fail("bench: configuration changed while rst_n is high");
    chan_id = 2'(channel);
    cfg_stream_sel = stream_sel;
    cfg_pattern = pattern;
    cfg_decim = 6'(decim);
    cfg_cic_shift = 5'(shift);
    cfg_fcw = fcw;
  endtask

  function automatic void assert_reset();
    reset_fall_ns = $realtime;
    rst_n = 0;
    model.reset();
  endfunction

  function automatic void release_reset();
    rst_n = 1;
    model.release_reset(int'(chan_id), cfg_stream_sel, cfg_pattern, int'(cfg_decim), int'(cfg_cic_shift), cfg_fcw);
    releases++;
    rates_seen[model.rate] = 1;
  endfunction

  // the top's enable: the gate opens at the action edge and rst_n rises at the second edge after it; the other
  // counts hold rst_n for that many edges, 0 releasing it while the clock is still stopped
  task automatic enable_channel(int reset_edges = 2);
    if (rst_n)
      fail("bench: enable while the channel runs");
    if (reset_edges == 0) begin
      gate_open = 0;
      step();
      release_reset();
      gate_open = 1;
    end else begin
      gate_open = 1;
      run(reset_edges);
      release_reset();
    end
  endtask

  // the top's disable: rst_n falls at the action edge and the gate closes at the next edge
  task automatic disable_channel();
    assert_reset();
    step();
    gate_open = 0;
  endtask

  // the clock stops first, and rst_n falls with no edge after it
  task automatic stop_channel();
    gate_open = 0;
    step();
    assert_reset();
  endtask

  // rst_n low for a number of running edges, as in a reset of the sample domain
  task automatic reset_running(int cycles);
    assert_reset();
    run(cycles);
  endtask

  task automatic power_up();
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    trig_valid = 0;
    trig_pos = 0;
    adc0_data = 0;
    adc1_data = 0;
    chan_id = 0;
    cfg_stream_sel = 0;
    cfg_pattern = 0;
    cfg_decim = 3;
    cfg_cic_shift = 4;
    cfg_fcw = 0;
    rst_n = 1;
    #1;
    checking = 1;
    assert_reset();
    gate_open = 1;
    run(4);
    gate_open = 0;
    run(2);
  endtask

  // the usual shift for R, from 4 at R = 4 to 20 at R = 64
  function automatic int shift_for(int rate);
    int shift;
    shift = int'($ceil(4.0 * $ln(real'(rate)) / $ln(2.0) - 1e-9)) - 4;
    return shift < 0 ? 0 : shift;
  endfunction

  function automatic int rate_of(int decim);
    return (decim < 3 ? 3 : decim) + 1;
  endfunction

  function automatic bit [31:0] random_fcw();
    case (random_below(6))
      0: return 32'h0;
      1: return 32'(random_below(65536)) << 8;
      2: return 32'h4000_0000;
      3: return 32'h8000_0000 + 32'(random_below(3));
      default: return random_word();
    endcase
  endfunction

  // a channel start after a random disable, with every reset flavour in turn
  task automatic start_with(int flavour);
    case (flavour % 4)
      0: enable_channel(2);
      1: enable_channel(0);
      2: enable_channel(1);
      default: enable_channel(3 + random_below(6));
    endcase
  endtask

  task automatic stop_with(int flavour);
    case (flavour % 3)
      0: disable_channel();
      1: stop_channel();
      default: begin
        reset_running(1 + random_below(4));
        gate_open = 0;
        step();
      end
    endcase
  endtask

  // runs
  task automatic test_workload();
    longint start_words;
    longint cycles;
    stream_tone(0, 0, 127, 0.0419);
    stream_full(1, 5);
    configure(0, 1, 0, 3, 4, 32'h0734_5a21);
    enable_channel(2);
    trigger_percent = 2;
    run_words(2);
    start_words = model.words_out;
    cycles = 6000;
    run(cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("workload words %0d", model.words_out - start_words);
    if ((model.words_out - start_words) * 8 != cycles)
      fail($sformatf("%0d words in %0d cycles at R = 4", model.words_out - start_words, cycles));
    trigger_percent = 0;
    run_mark_out();
    disable_channel();
    run(5);
  endtask

  task automatic test_decim();
    int rate;
    int shift;
    int level;
    int amplitude;
    for (int decim = 0; decim < 64; decim++) begin
      rate = rate_of(decim);
      shift = shift_for(rate) + random_range(-2, 3);
      if (decim % 9 == 4)
        shift = 21 + random_below(11);
      if (shift < 0)
        shift = 0;
      level = random_range(-40, 40);
      amplitude = random_range(30, 127);
      case (decim % 3)
        0: stream_noise(decim % 2, level, amplitude);
        1: stream_tone(decim % 2, 0, amplitude, 0.001 * (level + 41));
        default: stream_square(decim % 2, -128, 127, random_range(1, 4 * rate));
      endcase
      stream_noise(1 - decim % 2, 0, 127);
      configure(decim % 4, decim % 2, 0, decim, shift, random_fcw());
      start_with(decim);
      run_words(3);
      stop_with(decim);
      stream_full(0, 0);
      stream_full(1, 0);
      run(random_range(1, 6));
    end
    for (int rate = 4; rate <= 64; rate++)
      if (!rates_seen.exists(rate))
        fail($sformatf("bench: R = %0d not run", rate));
  endtask

  task automatic test_shift();
    for (int shift = 0; shift < 32; shift++) begin
      stream_square(0, -128, 127, 3 + shift);
      stream_full(1, 0);
      configure(shift % 4, shift % 2 == 1 ? 0 : 1, 0, 3, shift, 32'h0100_0000 * shift);
      if (shift % 2 == 1)
        stream_tone(0, 0, 127, 0.07);
      start_with(shift);
      run_words(3);
      stop_with(shift);
    end
    for (int shift = 14; shift < 32; shift++) begin
      stream_noise(0, 60, 67);
      stream_square(1, -128, 127, 40 + 3 * shift);
      configure(3, shift % 2, 0, shift < 24 ? 32 : 63, shift, random_fcw());
      start_with(shift);
      run_words(2);
      stop_with(shift + 1);
    end

    // constant inputs at fcw 0 give a constant CIC output of 423 at these settings, which leaves the half-band
    // sum 58 below a rounding step of the packer, so a small positive error in that sum changes the word
    for (int round = 0; round < 2; round++) begin
      stream_level(round, round == 0 ? 3 : 83);
      stream_full(1 - round, 0);
      configure(round, round, 0, round == 0 ? 38 : 16, 20, 32'h0);
      start_with(round);
      run_words(round == 0 ? 10 : 18);
      stop_with(round);
    end
  endtask

  task automatic test_clamp();
    int rate;

    // packer and CIC saturation, both signs
    for (int round = 0; round < 8; round++) begin
      rate = round < 4 ? 4 : 5 + round;
      if (round % 2 == 0)
        stream_full(round % 4 < 2 ? 0 : 1, round % 4 == 0 ? 127 : -128);
      else
        stream_square(round % 4 < 2 ? 0 : 1, -128, 127, 2 + 3 * round);
      stream_level(round % 4 < 2 ? 1 : 0, 127);
      configure(round % 4, round % 4 < 2 ? 0 : 1, 0, rate - 1, round % 3, random_fcw() & 32'hffc0_0000);
      start_with(round);
      run_words(40);
      stop_with(round);
    end

    // mixer saturation at x = -128 against a full-scale cosine or sine
    stream_level(0, -128);
    stream_noise(1, 0, 20);
    for (int round = 0; round < 4; round++) begin
      configure(round, 0, 0, 3 + 4 * round, shift_for(4 + 4 * round) + 1, round % 2 ? 32'h4000_0000 : 32'h8000_0000);
      start_with(round);
      run_words(6);
      stop_with(round);
    end

    if (clamps_high == 0 || clamps_low == 0)
      fail($sformatf("bench: clamp run reached %0d words at +32767 and %0d at -32768", clamps_high, clamps_low));
  endtask

  task automatic test_marks();
    int decim_list [12] = '{3, 0, 4, 5, 6, 8, 11, 15, 22, 31, 47, 63};
    int count;

    // every sample of a word period marked once, at an even and an odd R
    for (int rate = 4; rate <= 5; rate++) begin
      stream_noise(0, 0, 90);
      configure(rate, 0, 0, rate - 1, shift_for(rate), 32'h0734_5a21);
      start_with(rate);
      for (int phase = 0; phase < 2 * rate; phase++) begin
        for (int position = 0; position < 2; position++) begin
          trigger_phase = phase;
          trigger_position = position;
          while (!model.mark_in_flight())
            step();
          trigger_phase = -1;
          run_mark_out();
        end
      end
      run_words(1);
      stop_with(rate);
    end

    trigger_percent = 30;
    for (int i = 0; i < 12; i++) begin
      stream_tone(i % 2, 10, 100, 0.011 * (i + 1));
      stream_noise(1 - i % 2, -20, 60);
      configure(i % 4, i % 2, i == 5, decim_list[i], shift_for(rate_of(decim_list[i])), random_fcw());
      start_with(i);
      count = decim_list[i] < 12 ? 24 : (decim_list[i] < 40 ? 5 : 3);
      for (int mark = 0; mark < count; mark++) begin
        while (!model.mark_in_flight())
          step();
        run_mark_out();
        run(random_below(2 * rate_of(decim_list[i])));
      end
      trigger_percent = 0;
      run_words(1);
      stop_with(i);
      trigger_percent = 30;
    end
    trigger_percent = 0;
    if (marks_at[0] == 0 || marks_at[1] == 0)
      fail($sformatf("bench: marks run gave %0d marks at position 0 and %0d at 1", marks_at[0], marks_at[1]));
  endtask

  task automatic test_stream();
    bit [31:0] fcw_list [10] = '{32'h0, 32'h1, 32'h0001_0000, 32'h1234_5678, 32'h4000_0000, 32'h8000_0000,
                                 32'hc000_0001, 32'hffff_ffff, 32'h0734_5a21, 32'h7fff_ffff};
    for (int i = 0; i < 20; i++) begin
      stream_tone(0, 0, 120, 0.013 + 0.1 * i);
      stream_noise(1, i % 2 ? 60 : -60, 60);
      configure(i % 4, i % 2, 0, i < 10 ? 3 : 4 + i, shift_for(rate_of(i < 10 ? 3 : 4 + i)), fcw_list[i % 10]);
      start_with(i);
      run_words(i < 10 ? 30 : 6);
      stop_with(i);
    end
  endtask

  task automatic test_pattern();
    trigger_percent = 20;
    for (int i = 0; i < 6; i++) begin
      stream_full(i % 2, 0);
      configure(i % 4, i % 2, 1, i < 4 ? 3 : 9 + i, 4, random_fcw());
      start_with(i);
      run_words(i == 0 ? 600 : 40);
      stop_with(i);
    end
    trigger_percent = 0;
  endtask

  // large signals, a disable with the pipeline and a mark loaded, then the first words of the next enable
  task automatic test_reenable();
    int decim_list [8] = '{3, 63, 4, 30, 3, 63, 0, 9};
    for (int i = 0; i < 8; i++) begin
      stream_full(0, 127);
      stream_square(1, -128, 127, 7 + i);
      configure(i % 4, i % 2, 0, decim_list[i], i % 3, 32'h8000_0000 + 32'(i));
      start_with(i);
      trigger_percent = 40;
      while (!model.mark_in_flight())
        step();
      trigger_percent = 0;
      run_words(2 + random_below(3));
      stop_with(i);
      run(random_range(1, 40));
      stream_noise(0, 0, 20);
      stream_tone(1, 0, 30, 0.05);
      configure((i + 1) % 4, (i + 1) % 2, 0, decim_list[(i + 3) % 8], shift_for(rate_of(decim_list[(i + 3) % 8])),
                random_fcw());
      start_with(i + 1);
      run_words(3);
      stop_with(i + 2);
    end
  endtask

  // rst_n falls in the middle of traffic: just after an edge, or between edges with or without a clock after it
  task automatic test_reset();
    for (int i = 0; i < 24; i++) begin
      stream_full(i % 2, 0);
      stream_tone(1 - i % 2, 0, 100, 0.03);
      if (i % 6 == 0) begin
        if (rst_n)
          stop_channel();
        configure(i % 4, i % 2, i % 5 == 3, i % 12 ? 3 : 4 + i, 2 + i % 5, random_fcw());
        enable_channel((i / 6) % 3);
      end
      trigger_percent = 20;
      run(random_range(1, 12 * model.rate));
      trigger_percent = 0;
      case (i % 4)
        0: reset_running(random_range(1, 30));
        1: step(0.4 + 0.05 * random_below(5));
        2: begin
          step(0.1);
          run(random_range(0, 3));
        end
        default: stop_channel();
      endcase
      if (i % 4 == 3) begin
        step();
        gate_open = 1;
      end
      if (i % 4 == 2) begin
        // released between edges, away from both
        #(period_ns * 0.3);
        release_reset();
      end else
        release_reset();
      run(random_range(1, 8));
    end
    run_words(3);
  endtask

  task automatic test_random();
    int decim;
    int level;
    int other;
    int amplitude;
    int channel;
    bit stream_sel;
    bit pattern;
    int shift;
    for (int i = 0; i < 30; i++) begin
      level = random_range(-128, 127);
      other = random_range(-128, 127);
      amplitude = random_range(1, 127);
      case (random_below(5))
        0: stream_noise(0, level, amplitude);
        1: stream_tone(0, level / 8, amplitude, 0.0001 * random_below(5000));
        2: stream_full(0, level);
        3: stream_square(0, level, other, random_range(1, 200));
        default: stream_level(0, level);
      endcase
      stream_noise(1, other, random_below(128));
      decim = random_below(4) == 0 ? random_below(64) : random_below(8);
      channel = random_below(4);
      stream_sel = random_below(2);
      pattern = random_below(8) == 0;
      shift = random_below(32);
      configure(channel, stream_sel, pattern, decim, shift, random_fcw());
      trigger_noise = 1;
      start_with(random_below(4));
      trigger_noise = 0;
      trigger_percent = random_below(3) * 10;
      if (random_below(3) == 0)
        run(random_range(1, 8 * rate_of(decim)));
      else
        run_words(random_range(1, 12));
      trigger_percent = 0;
      stop_with(random_below(3));
      run(random_range(1, 20));
    end
  endtask

  task automatic report_run();
    $display("words compared %0d, %0d of them first words after a release", words_checked, first_words_checked);
    $display("releases %0d, marks %0d at position 0 and %0d at 1", releases, marks_at[0], marks_at[1]);
    if (words_checked == 0)
      fail("bench: no word compared");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // bench top
  initial begin
    #0;
    random_state = 32'h9e37_79b9 ^ 32'(name_hash(test_name)) ^ (32'(seed) << 16);
    for (int s = 0; s < 2; s++)
      noise_state[s] = 32'h1234_5678 + 32'(s * 7919) + 32'(seed * 104729);
    model = new(taps, coeff);
    power_up();
    case (test_name)
      "workload": test_workload();
      "decim": test_decim();
      "shift": test_shift();
      "clamp": test_clamp();
      "marks": test_marks();
      "stream": test_stream();
      "pattern": test_pattern();
      "reenable": test_reenable();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_run();
  end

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
