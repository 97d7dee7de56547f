package channel_cycle_model_pkg;

  import channel_model_pkg::*;

  // one partition as seen at its pins, edge by edge of its own clock
  class channel_cycle_model;
    int taps;
    int coeff [];

    // the strobe delay is fixed for a given R but not part of the interface, so the first word after a
    // release at each R sets it and every later word and release at that R must keep it
    int delay_of_rate [int];
    int earliest_delay;
    int latest_delay;

    bit running;
    int rate;
    adc_record pairs;
    channel_model chain;
    longint edges;
    longint next_word;

    bit mark_pending;
    longint mark_word;
    bit mark_position;
    longint marks_out;
    longint words_out;

    bit [63:0] data;
    bit valid;
    bit mark;
    bit mark_pos;

    function new(int taps, int coeff []);
      this.taps = taps;
      this.coeff = coeff;
      earliest_delay = 1;
      latest_delay = 64;
      marks_out = 0;
      words_out = 0;
      reset();
    endfunction

    // rst_n low
    function void reset();
      running = 0;
      mark_pending = 0;
      data = '0;
      valid = 0;
      mark = 0;
      mark_pos = 0;
    endfunction

    // rst_n high after the release edge; the configuration is the one on the pins at the next edge
    function void release_reset(int chan_id, bit stream_sel, bit pattern, int decim, int shift, bit [31:0] fcw);
      int cfg_value;
      reset();
      cfg_value = int'(stream_sel) | (int'(pattern) << 1) | ((decim & 63) << 8) | ((shift & 31) << 16);
      pairs = new();
      pairs.edge_zero = 0;
      chain = new(pairs, chan_id, cfg_value, fcw, 0, taps, coeff);
      rate = chain.rate;
      running = 1;
      edges = 0;
      next_word = 0;
    endfunction

    function bit delay_known();
      return delay_of_rate.exists(rate);
    endfunction

    function longint strobe_edge(longint w);
      return (2 * w + 2) * rate + delay_of_rate[rate];
    endfunction

    // edge by which the first word must have come
    function longint first_word_deadline();
      return 2 * rate + latest_delay;
    endfunction

    local function void strobe();
      valid = 1;
      data = chain.word(next_word);
      mark = mark_pending && mark_word == next_word;
      mark_pos = mark ? mark_position : 1'b0;
      if (mark) begin
        mark_pending = 0;
        marks_out++;
      end
      next_word++;
      words_out++;
    endfunction

    // one edge with rst_n high, taking the pins as they stood before it; returns a complaint about the
    // stimulus, or an empty string
    function string clock(bit [15:0] adc0, bit [15:0] adc1, bit trig_valid, bit trig_pos);
      longint pair;
      longint j;
      string complaint;
      complaint = "";
      if (!running)
        return "model clocked while in reset";
      edges++;
      pairs.push(adc0, adc1);
      valid = 0;

      // a decision seen at edge k names the pair taken at edge k - 4
      if (trig_valid) begin
        pair = edges - 5;
        if (pair < 0)
          complaint = $sformatf("trigger at edge %0d names a pair before local pair 0", edges);
        else if (mark_pending)
          complaint = $sformatf("trigger at edge %0d while the mark on word %0d is in flight", edges, mark_word);
        else begin
          j = chain.mark_output(2 * pair + longint'(trig_pos));
          mark_word = j / 2;
          mark_position = j[0];
          mark_pending = 1;
        end
      end

      if (delay_known() && edges == strobe_edge(next_word))
        strobe();
      return complaint;
    endfunction

    // the first strobe at a new R, seen at the current edge
    function string learn();
      int delay;
      delay = int'(edges - 2 * rate);
      if (delay < earliest_delay || delay > latest_delay)
        return $sformatf("first word at edge %0d after the release, %0d edges after its last pair (R = %0d)",
                         edges, delay, rate);
      delay_of_rate[rate] = delay;
      strobe();
      return "";
    endfunction

    function bit mark_in_flight();
      return mark_pending;
    endfunction
  endclass

endpackage
