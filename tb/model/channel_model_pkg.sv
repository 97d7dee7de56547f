package channel_model_pkg;

  // samples as taken by the ADC input register, by absolute smp_clk edge
  class adc_record;
    bit [15:0] stream0 [$];
    bit [15:0] stream1 [$];
    longint edge_zero;

    function new();
      edge_zero = -1;
    endfunction

    function void push(bit [15:0] adc0, bit [15:0] adc1);
      stream0.push_back(adc0);
      stream1.push_back(adc1);
    endfunction

    function bit [15:0] pair_at(int stream, longint edge_index);
      if (stream == 0)
        return stream0[edge_index];
      return stream1[edge_index];
    endfunction

    function longint edges();
      return longint'(stream0.size());
    endfunction

    function int sample(int stream, longint ts, longint base_edge);
      longint edge_index;
      bit [15:0] pair;
      edge_index = base_edge + ts / 2;
      if (base_edge < 0 || ts < 0 || edge_index >= edges()) begin
        $error("model asked for sample %0d of stream %0d before it was driven", ts, stream);
        return 0;
      end
      pair = pair_at(stream, edge_index);
      if (ts % 2 == 0)
        return int'($signed(pair[7:0]));
      return int'($signed(pair[15:8]));
    endfunction
  endclass

  int sine_table [65];
  bit sine_ready = 0;

  function automatic void build_sine();
    real value;
    for (int j = 0; j <= 64; j++) begin
      value = 32768.0 * $sin(3.14159265358979323846 / 2.0 * j / 64.0);
      sine_table[j] = int'($floor(value + 0.5));
      if (sine_table[j] > 32767)
        sine_table[j] = 32767;
    end
    sine_ready = 1;
  endfunction

  function automatic int interp(bit [13:0] r);
    int a;
    int f;
    a = int'(r[13:8]);
    f = int'(r[7:0]);
    return sine_table[a] + (((sine_table[a + 1] - sine_table[a]) * f) >>> 8);
  endfunction

  function automatic int nco_sin(bit [31:0] phase);
    bit [13:0] r;
    r = phase[29:16];
    if (!sine_ready)
      build_sine();
    case (phase[31:30])
      2'd0: return interp(r);
      2'd1: return interp(~r);
      2'd2: return -interp(r);
      default: return -interp(~r);
    endcase
  endfunction

  function automatic int nco_cos(bit [31:0] phase);
    return nco_sin(phase + 32'h4000_0000);
  endfunction

  function automatic int saturate(longint value, longint low, longint high);
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  function automatic longint wrap38(longint value);
    return (value <<< 26) >>> 26;
  endfunction

  // one channel from its local sample 0, words produced on demand
  class channel_model;
    int chan_id;
    bit stream_sel;
    bit pattern;
    bit [31:0] fcw;
    int decim_field;
    int shift_field;
    int rate;
    int shift;
    int taps;
    int coeff [];
    longint n0;
    longint base_edge;
    adc_record record;

    longint next_sample;
    longint integ_i [4];
    longint integ_q [4];
    longint comb_i [4];
    longint comb_q [4];
    int cic_i [$];
    int cic_q [$];
    int out_i [$];
    int out_q [$];
    bit [63:0] words [$];

    function new(adc_record record, int chan_id, int cfg_value, bit [31:0] fcw, longint n0, int taps,
                 int coeff []);
      this.record = record;
      this.chan_id = chan_id;
      stream_sel = cfg_value[0];
      pattern = cfg_value[1];
      decim_field = (cfg_value >> 8) & 6'h3f;
      shift_field = (cfg_value >> 16) & 5'h1f;
      rate = (decim_field < 3 ? 3 : decim_field) + 1;
      shift = shift_field > 20 ? 20 : shift_field;
      this.fcw = fcw;
      this.n0 = n0;
      base_edge = record.edge_zero;
      this.taps = taps;
      this.coeff = coeff;
      next_sample = 0;
      for (int s = 0; s < 4; s++) begin
        integ_i[s] = 0;
        integ_q[s] = 0;
        comb_i[s] = 0;
        comb_q[s] = 0;
      end
    endfunction

    // last local sample that word w depends on
    function longint last_sample_of_word(longint w);
      return (4 * w + 4) * rate - 1;
    endfunction

    function longint words_ready_by(longint ts);
      longint local_count;
      local_count = ts - n0 + 1;
      if (local_count <= 0)
        return 0;
      return local_count / (4 * rate);
    endfunction

    function longint centre(longint j);
      return (2 * j + 2) * rate - 1 - 2 * (rate - 1) - rate * (taps - 1) / 2;
    endfunction

    // output sample that carries the mark of trigger sample t
    function longint mark_output(longint t);
      longint mt;
      longint numerator;
      longint j;
      mt = t - n0;
      numerator = mt + 1 + 2 * (rate - 1) + rate * (taps - 1) / 2;
      if (numerator <= 0)
        return 0;
      j = (numerator + 2 * rate - 1) / (2 * rate) - 1;
      if (j < 0)
        j = 0;
      while (j > 0 && centre(j - 1) >= mt)
        j--;
      while (centre(j) < mt)
        j++;
      return j;
    endfunction

    local function void cic_step(int sample_i, int sample_q);
      longint v_i;
      longint v_q;
      longint diff;
      longint y;
      integ_i[0] = wrap38(integ_i[0] + sample_i);
      integ_q[0] = wrap38(integ_q[0] + sample_q);
      for (int s = 1; s < 4; s++) begin
        integ_i[s] = wrap38(integ_i[s] + integ_i[s - 1]);
        integ_q[s] = wrap38(integ_q[s] + integ_q[s - 1]);
      end
      if (next_sample % rate != rate - 1)
        return;
      v_i = integ_i[3];
      v_q = integ_q[3];
      for (int s = 0; s < 4; s++) begin
        diff = wrap38(v_i - comb_i[s]);
        comb_i[s] = v_i;
        v_i = diff;
        diff = wrap38(v_q - comb_q[s]);
        comb_q[s] = v_q;
        v_q = diff;
      end
      y = v_i >>> shift;
      cic_i.push_back(saturate(y, -131072, 131071));
      y = v_q >>> shift;
      cic_q.push_back(saturate(y, -131072, 131071));
    endfunction

    local function void halfband_step();
      longint j;
      longint sum_i;
      longint sum_q;
      longint index;
      j = out_i.size();
      sum_i = 0;
      sum_q = 0;
      for (int i = 0; i < taps; i++) begin
        index = 2 * j + 1 - i;
        if (index >= 0) begin
          sum_i += longint'(coeff[i]) * cic_i[index];
          sum_q += longint'(coeff[i]) * cic_q[index];
        end
      end
      out_i.push_back(saturate((sum_i + (64'sd1 <<< 18)) >>> 19, -32768, 32767));
      out_q.push_back(saturate((sum_q + (64'sd1 <<< 18)) >>> 19, -32768, 32767));
    endfunction

    function void advance(longint word_count);
      int x;
      int cosine;
      int sine;
      bit [31:0] phase;
      longint product;
      int mixed_i;
      int mixed_q;
      longint w;
      while (words.size() < word_count) begin
        x = record.sample(int'(stream_sel), n0 + next_sample, base_edge);
        phase = 32'(next_sample * longint'(fcw));
        cosine = nco_cos(phase);
        sine = nco_sin(phase);
        product = longint'(x) * cosine;
        mixed_i = saturate((product + 256) >>> 9, -8192, 8191);
        product = -(longint'(x) * sine);
        mixed_q = saturate((product + 256) >>> 9, -8192, 8191);
        cic_step(mixed_i, mixed_q);
        next_sample++;
        while (cic_i.size() >= 2 * out_i.size() + 2)
          halfband_step();
        while (out_i.size() >= 2 * words.size() + 2) begin
          w = words.size();
          if (pattern)
            words.push_back({chan_id[1:0], 30'd0, 32'(w)});
          else
            words.push_back({16'(out_q[2 * w + 1]), 16'(out_i[2 * w + 1]), 16'(out_q[2 * w]), 16'(out_i[2 * w])});
        end
      end
    endfunction

    function bit [63:0] word(longint w);
      if (w < 0) begin
        $error("model asked for channel %0d word %0d", chan_id, w);
        return '0;
      end
      advance(w + 1);
      return words[w];
    endfunction
  endclass

endpackage
