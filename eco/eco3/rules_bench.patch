--- a/tb/burgas_ddc_rules_tb.sv
+++ b/tb/burgas_ddc_rules_tb.sv
@@ -4,6 +4,7 @@ module burgas_ddc_rules_tb;
   localparam bit [11:0] REG_ID = 12'h000;
   localparam bit [11:0] REG_CTRL = 12'h004;
   localparam bit [11:0] REG_STATUS = 12'h008;
+  localparam bit [11:0] REG_IRQ_STATUS = 12'h00c;
   localparam bit [11:0] REG_TRIG_COUNT = 12'h014;
   localparam bit [11:0] REG_TRIG_REFUSED = 12'h018;
   localparam bit [11:0] REG_TRIG_TS_LO = 12'h01c;
@@ -23,6 +24,7 @@ module burgas_ddc_rules_tb;
 
   localparam bit [31:0] CMD_APPLY = 32'h01;
   localparam bit [31:0] CMD_RD_START = 32'h02;
+  localparam bit [31:0] CMD_RD_ABORT = 32'h04;
   localparam bit [31:0] CMD_DISCARD = 32'h10;
 
   localparam bit [31:0] TRIG_RISING = 32'h1;
@@ -986,6 +988,200 @@ module burgas_ddc_rules_tb;
     expect_value("readout_latency: directory count after the program", 0, count);
   endtask
 
+  // stop command around the last read of a program
+  int stop_trials;
+  int stop_trials_at_last;
+
+  task automatic test_stop_last(bit [31:0] command);
+    bit [31:0] value;
+    longint start_ts;
+    longint first_word;
+    configure_capture(6, 0, 1);
+    reg_write(REG_CHAN_ENABLE, 32'h1);
+    apply(test_name);
+    reg_read(reg_chan_start(0), value);
+    start_ts = longint'(value);
+
+    // one segment from its oldest word, nothing released
+    reg_write(REG_RD_START, 0);
+    reg_write(REG_RD_RELEASE, 7);
+    for (int l = 0; l < 4; l++) begin
+      reg_write(reg_rd_bound(l), 0);
+      reg_write(reg_rd_stride(l), 0);
+    end
+    reg_write(reg_rd_stride(4), 1);
+    rd_watch = 1;
+    new_segment(start_ts, first_word);
+
+    stop_trials = 0;
+    stop_trials_at_last = 0;
+    for (int words = 62; words <= 64; words++) begin
+      reg_write(reg_rd_bound(4), 32'(words - 1));
+      stop_sweep(command, words, start_ts, first_word);
+    end
+    rd_watch = 0;
+    $display("FIGURE stop_trials %0d", stop_trials);
+    $display("FIGURE stop_trials_in_last_read_cycle %0d", stop_trials_at_last);
+  endtask
+
+  // one decision, so one segment of pattern words that starts with the mark word
+  task automatic new_segment(longint start_ts, output longint first_word);
+    int head;
+    int count;
+    longint event_ts;
+    wait_armed({test_name, ": new segment"}, 2000);
+    event_ts = place_step(last_edge() + 10);
+    wait_entries(1, 1200, count);
+    expect_value({test_name, ": directory count after the decision"}, 1, count);
+    first_word = mark_output(event_ts, start_ts) / 2;
+  endtask
+
+  // a command acts only on an axi_clk edge, so a delay step moves the stop by two smp_clk cycles. The last read
+  // moves by a cycle or more with the rd_clk phase and with the capture writes ahead of it, so near the end each
+  // delay gets twelve trials, started at every even edge modulo 24 to cover the channel's 8-cycle word period and
+  // the rd_clk phase. The window opens at N - 2, before N reads can have issued, and closes after two delays at
+  // which every program completed.
+  task automatic stop_sweep(bit [31:0] command, int words, longint start_ts, inout longint first_word);
+    string what;
+    string at_last_delays;
+    string summary;
+    int outcome;
+    int issued;
+    int outcomes [3];
+    int delay;
+    int first_delay;
+    int dense_delay;
+    int completed_delays;
+    bit all_completed;
+    int trials;
+    what = $sformatf("%s N=%0d", test_name, words);
+    at_last_delays = "";
+    outcomes = '{0, 0, 0};
+    trials = 0;
+
+    // one trial per delay until a stop leaves 6 reads or fewer
+    first_delay = words - words % 2 - 2;
+    for (delay = first_delay; delay <= 2 * words; delay += 2) begin
+      stop_trial(command, what, words, delay, 0, first_word, outcome, issued);
+      trials++;
+      if (outcome >= 0)
+        outcomes[outcome]++;
+      if (command == CMD_DISCARD)
+        new_segment(start_ts, first_word);
+      if (delay == first_delay)
+        expect_value($sformatf("%s delay %0d: window start, stopped before the last read", what, delay), 0, outcome);
+      if (outcome != 0 || issued >= words - 6)
+        break;
+    end
+    dense_delay = delay > first_delay ? delay - 2 : first_delay;
+
+    // every start phase across the end of the program
+    completed_delays = 0;
+    for (delay = dense_delay; completed_delays < 2 && delay <= 2 * words; delay += 2) begin
+      all_completed = 1;
+      for (int phase = 0; phase < 12; phase++) begin
+        stop_trial(command, what, words, delay, phase, first_word, outcome, issued);
+        trials++;
+        all_completed &= outcome == 2;
+        if (outcome >= 0)
+          outcomes[outcome]++;
+        if (outcome == 1)
+          at_last_delays = {at_last_delays, $sformatf(" %0d", delay)};
+        if (delay == dense_delay)
+          expect_value($sformatf("%s delay %0d phase %0d: first delay of twelve trials, stopped before the last read",
+                                 what, delay, phase), 0, outcome);
+        if (command == CMD_DISCARD)
+          new_segment(start_ts, first_word);
+      end
+      completed_delays = all_completed ? completed_delays + 1 : 0;
+    end
+    expect_true({what, ": window end"}, completed_delays >= 2, "two delays at which every program completed",
+                $sformatf("none up to delay %0d", delay - 2));
+
+    // the window must hold each outcome
+    expect_true({what, ": a stop in the last read's cycle"}, outcomes[1] > 0,
+                "a trial stopped with RD_STATUS words = N", "none");
+    expect_true({what, ": a stop before the last read"}, outcomes[0] > 0,
+                "a trial stopped with RD_STATUS words below N", "none");
+    expect_true({what, ": a completed program"}, outcomes[2] > 0, "a trial with RD_STATUS done", "none");
+    summary = $sformatf("%0d stopped before the last read, %0d in its cycle (delays%s), %0d completed", outcomes[0],
+                        outcomes[1], at_last_delays, outcomes[2]);
+    $display("%s: delays %0d to %0d, twelve trials per delay from %0d, %0d trials: %s", what, first_delay, delay - 2,
+             dense_delay, trials, summary);
+    stop_trials += trials;
+    stop_trials_at_last += outcomes[1];
+  endtask
+
+  // outcome 0 stopped before the last read, 1 stopped with every read issued, 2 completed, -1 neither
+  task automatic stop_trial(bit [31:0] command, string sweep, int words, int delay, int phase, longint first_word,
+                            output int outcome, output int issued);
+    string what;
+    bit [31:0] status;
+    bit [31:0] events;
+    longint start_edge;
+    int waited;
+    int head;
+    int count;
+    int last_words;
+    bit done;
+    what = $sformatf("%s delay %0d phase %0d", sweep, delay, phase);
+    reg_write(REG_IRQ_STATUS, 32'h1f);
+    rd_words.delete();
+    rd_lasts.delete();
+
+    start_edge = axi_edge_from(last_edge() + 4);
+    while (start_edge % 24 != 2 * phase)
+      start_edge += 2;
+    axi_write_at(start_edge, REG_CTRL, CMD_RD_START);
+    axi_write_at(start_edge + delay, REG_CTRL, command);
+    status = 32'h1;
+    for (waited = 0; status[0] && waited < 2000; waited += 16) begin
+      wait_cycles(16);
+      reg_read(REG_RD_STATUS, status);
+    end
+    expect_value({what, ": RD_STATUS.busy"}, 0, status[0]);
+
+    // the fifo holds at most 16 words
+    wait_cycles(64);
+    reg_read(REG_RD_STATUS, status);
+    reg_read(REG_IRQ_STATUS, events);
+    read_dir_state(head, count);
+    issued = int'(status[31:16]);
+    done = status[1];
+    expect_hex({what, ": RD_STATUS error, abandoned"}, 0, status[3:2]);
+    expect_hex({what, ": IRQ_STATUS rd_error, rd_abandoned"}, 0, {events[4], events[2]});
+    expect_value({what, ": directory count"}, command == CMD_DISCARD ? 0 : 1, count);
+
+    // words read are delivered in order
+    expect_value({what, ": words on the stream against RD_STATUS.words"}, issued, rd_words.size());
+    for (int i = 0; i < rd_words.size(); i++)
+      if (rd_words[i] != first_word + i) begin
+        expect_hex($sformatf("%s: word %0d", what, i + 1), first_word + i, rd_words[i]);
+        break;
+      end
+
+    last_words = 0;
+    foreach (rd_lasts[i])
+      last_words += rd_lasts[i];
+    if (done) begin
+      outcome = 2;
+      expect_value({what, ": RD_STATUS.words of a completed program"}, words, issued);
+      expect_value({what, ": IRQ_STATUS.rd_done of a completed program"}, 1, events[1]);
+      expect_value({what, ": words with rd_last in a completed program"}, 1, last_words);
+      foreach (rd_lasts[i])
+        expect_value($sformatf("%s: rd_last on word %0d of a completed program of %0d", what, i + 1, words),
+                     i == words - 1, rd_lasts[i]);
+    end else begin
+      outcome = issued == words ? 1 : issued < words ? 0 : -1;
+      expect_true({what, ": RD_STATUS.words of a stopped program"}, issued <= words, $sformatf("at most %0d", words),
+                  $sformatf("%0d", issued));
+      expect_value({what, ": IRQ_STATUS.rd_done of a stopped program"}, 0, events[1]);
+      foreach (rd_lasts[i])
+        expect_value($sformatf("%s: rd_last on word %0d of a program stopped after %0d of %0d reads", what, i + 1,
+                               issued, words), 0, rd_lasts[i]);
+    end
+  endtask
+
   // bench top
   initial begin
     smp_rst_n = 0;
@@ -1002,10 +1198,13 @@ module burgas_ddc_rules_tb;
       "mode_change": test_mode_change();
       "close_order": test_close_order();
       "readout_latency": test_readout_latency();
-      default: expect_true("test name", 0, "rearm_idle, rearm_apply, mode_change, close_order or readout_latency",
-                           test_name);
+      "stop_last_abort": test_stop_last(CMD_RD_ABORT);
+      "stop_last_discard": test_stop_last(CMD_DISCARD);
+      default: expect_true("test name", 0, {"rearm_idle, rearm_apply, mode_change, close_order, readout_latency, ",
+                           "stop_last_abort or stop_last_discard"}, test_name);
     endcase
-    $display("%s at %0.3f ns: %0d checks, %0d failed", test_name, period_ns, checks, failures);
+    $display("%s at %0.3f ns: %0d checks, %0d failed, %0.1f us simulated", test_name, period_ns, checks, failures,
+             $realtime / 1000.0);
     if (failures == 0 && checks > 0)
       $display("BENCH PASS");
     else
@@ -1013,9 +1212,13 @@ module burgas_ddc_rules_tb;
     $finish;
   end
 
-  // watchdog
+  // watchdog, longer for the stop sweeps
   initial begin
-    #1_000_000;
+    string name;
+    if ($value$plusargs("test=%s", name) && name.substr(0, 8) == "stop_last")
+      #5_000_000;
+    else
+      #1_000_000;
     $display("watchdog: %s still running at %0.1f ns", test_name, $realtime);
     $display("BENCH FAIL");
     $finish;
