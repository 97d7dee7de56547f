package capture_model_pkg;

  import channel_model_pkg::*;

  localparam int MODE_RISING = 0;
  localparam int MODE_FALLING = 1;
  localparam int MODE_ENTER = 2;
  localparam int MODE_LEAVE = 3;

  // per-sample event detection, state from the last apply that enabled it
  class trigger_model;
    bit enable;
    bit source;
    int mode;
    int level;
    int hysteresis;
    int window_low;
    int window_high;
    longint holdoff;
    bit state;

    function void configure(bit [31:0] cfg, bit [31:0] levels, bit [31:0] holdoff_value);
      enable = cfg[0];
      source = cfg[1];
      mode = int'(cfg[3:2]);
      level = int'($signed(levels[7:0]));
      hysteresis = int'(levels[15:8]);
      window_low = int'($signed(levels[23:16]));
      window_high = int'($signed(levels[31:24]));
      holdoff = longint'(holdoff_value);
      state = 0;
    endfunction

    function bit step(int x);
      bit previous;
      bit is_inside;
      previous = state;
      case (mode)
        MODE_RISING: begin
          if (x <= level - hysteresis)
            state = 1;
          else if (x >= level)
            state = 0;
          return previous && x >= level;
        end
        MODE_FALLING: begin
          if (x >= level + hysteresis)
            state = 1;
          else if (x <= level)
            state = 0;
          return previous && x <= level;
        end
        MODE_ENTER: begin
          is_inside = x >= window_low && x <= window_high;
          state = is_inside;
          return !previous && is_inside;
        end
        default: begin
          is_inside = x >= window_low && x <= window_high;
          state = is_inside;
          return previous && !is_inside;
        end
      endcase
    endfunction
  endclass

  // one directory entry and the channel words its segment holds
  class segment_entry;
    channel_model model;
    int chan;
    longint ts;
    int mark_pos;
    longint first_word;
    int slot_size;
    int slot_base;
    int start;
    bit start_known;
    longint close_key;
    bit group_last;

    function bit [63:0] packed_entry();
      return {16'(ts >> 32), 32'(ts), mark_pos[0], chan[1:0], 13'(start)};
    endfunction
  endclass

  class readout_program;
    int start_index;
    int bound [5];
    int stride [5];
    int release_level;

    // relative entries released once index n has left its bank, and the highest entry read by then plus one
    longint released [$];
    longint read_top [$];

    function new(int start_index = 0, int release_level = 0);
      this.start_index = start_index;
      this.release_level = release_level;
      for (int l = 0; l < 5; l++) begin
        bound[l] = 0;
        stride[l] = 0;
      end
    endfunction

    function longint total();
      longint count;
      count = 1;
      for (int l = 0; l < 5; l++)
        count *= bound[l] + 1;
      return count;
    endfunction

    // logical indices in issue order, cut at the first one that is an error
    function void indices(int slot_log2, ref longint list[$], output bit error, input longint limit = 100000);
      int counter [5];
      longint index;
      longint entry;
      longint top;
      longint freed;
      bit at_release;
      bit finished;
      list.delete();
      released.delete();
      read_top.delete();
      error = 0;
      top = 0;
      freed = 0;
      for (int l = 0; l < 5; l++)
        counter[l] = 0;
      finished = 0;
      while (!finished) begin
        index = start_index;
        for (int l = 0; l < 5; l++)
          index += longint'(counter[l]) * stride[l];
        entry = index >>> slot_log2;
        if (index < 0 || entry >= 64 || entry < freed) begin
          error = 1;
          return;
        end
        list.push_back(index);
        if (entry + 1 > top)
          top = entry + 1;
        at_release = release_level <= 4;
        for (int l = 0; l < 5; l++)
          if (l >= release_level && counter[l] != bound[l])
            at_release = 0;
        if (at_release)
          freed = top;
        released.push_back(freed);
        read_top.push_back(top);
        if (list.size() >= limit)
          return;
        finished = 1;
        for (int l = 4; l >= 0; l--) begin
          if (counter[l] < bound[l]) begin
            counter[l]++;
            finished = 0;
            break;
          end
          counter[l] = 0;
        end
      end
    endfunction

    // entries released by a program that stopped after issuing its first reads
    function longint released_after_stop(longint reads);
      if (reads <= 0 || release_level > 4)
        return 0;
      return read_top[reads - 1];
    endfunction
  endclass

  function automatic int sign16(int value);
    return int'($signed(value[15:0]));
  endfunction

endpackage
