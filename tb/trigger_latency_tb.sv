module trigger_latency_tb;

  // registers
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] TRIG_COUNT = 12'h014;
  localparam bit [11:0] TRIG_TS_LO = 12'h01c;
  localparam bit [11:0] TRIG_TS_HI = 12'h020;
  localparam bit [11:0] TRIG_CFG = 12'h048;
  localparam bit [11:0] TRIG_LEVEL = 12'h04c;
  localparam bit [11:0] TRIG_HOLDOFF = 12'h050;

  localparam bit [31:0] BLOCK_ID = 32'h42444443;
  localparam bit [31:0] APPLY = 32'h1;
  localparam bit [31:0] ARMED = 32'h1;
  localparam bit [31:0] SMP_IN_RESET = 32'h10;

  localparam bit [1:0] RISE = 2'd0;
  localparam bit [1:0] FALL = 2'd1;
  localparam bit [1:0] ENTER = 2'd2;
  localparam bit [1:0] LEAVE = 2'd3;

  // level 10 with hysteresis 5, window -20 to 20
  localparam bit [31:0] LEVELS = {8'd20, 8'hec, 8'd5, 8'd10};

  // edges after the sampling edge within which a decision must appear
  localparam int WATCH_EDGES = 16;
  localparam int POLL_LIMIT = 200;

  real period_ns;
  int latency_limit;
  int errors = 0;
  int cases = 0;
  int measured = 0;
  int largest = 0;

  // ports
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [15:0] adc0_data = '0;
  logic [15:0] adc1_data = '0;
  logic        rd_clk = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic        rd_last;
  logic        rd_ready = 1'b1;
  logic        axi_clk = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  burgas_ddc dut (.*);

  // clocks
  // axi_clk toggles on every rising smp_clk edge in the same step, so its rising edges coincide
  // with every second smp_clk edge as the interface asks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever begin
      #(period_ns / 2.0);
      smp_clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      smp_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever #5.0 rd_clk = !rd_clk;
  end

  // edge count
  // read only away from rising edges, where it holds the number of the last one
  int edge_count = 0;

  always @(posedge smp_clk)
    edge_count = edge_count + 1;

  // the input register takes the pair of timestamp 0 at the third edge after smp_rst_n rises
  int first_pair_edge = 0;

  // registered decision
  // decision_q in trigger_unit is taken as the registered decision. It is the first flop that holds
  // the outcome after the qualification against enable, armed and holdoff, which disarm at the same
  // edge, and the decision timestamp and TRIG_COUNT are taken from it. trig_valid repeats it one
  // clock later only to align the mark with the partitions' pins, so it is a copy, not the decision.
  int decisions = 0;
  int decision_edge = 0;
  logic decision_position = 1'b0;

  always @(negedge smp_clk)
    if (dut.u_trigger.decision_q === 1'b1) begin
      decisions = decisions + 1;
      decision_edge = edge_count;
      decision_position = dut.u_trigger.position_q;
    end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // axi4-lite master
  // inputs change 1 ns after an axi_clk edge and outputs are judged at the falling edge before the
  // next one, since the slave's outputs change only after rising edges
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data);
    int wait_cycles;

    @(posedge axi_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;

    wait_cycles = 0;
    do begin
      @(negedge axi_clk);
      wait_cycles++;
    end while (!(s_axi_awready && s_axi_wready) && wait_cycles < POLL_LIMIT);
    if (wait_cycles >= POLL_LIMIT)
      fail($sformatf("write to 0x%03h never accepted", address));
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    wait_cycles = 0;
    do begin
      @(negedge axi_clk);
      wait_cycles++;
    end while (!s_axi_bvalid && wait_cycles < POLL_LIMIT);
    if (wait_cycles >= POLL_LIMIT)
      fail($sformatf("write to 0x%03h never answered", address));
    @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data);
    int wait_cycles;

    @(posedge axi_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;

    wait_cycles = 0;
    do begin
      @(negedge axi_clk);
      wait_cycles++;
    end while (!s_axi_arready && wait_cycles < POLL_LIMIT);
    if (wait_cycles >= POLL_LIMIT)
      fail($sformatf("read of 0x%03h never accepted", address));
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;

    wait_cycles = 0;
    while (!s_axi_rvalid && wait_cycles < POLL_LIMIT) begin
      @(negedge axi_clk);
      wait_cycles++;
    end
    if (wait_cycles >= POLL_LIMIT)
      fail($sformatf("read of 0x%03h never answered", address));
    data = s_axi_rdata;
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic poll_status(input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] status;
    int polls;

    polls = 0;
    do begin
      axi_read(STATUS, status);
      polls++;
    end while ((status & mask) != value && polls < POLL_LIMIT);
    if ((status & mask) != value)
      fail($sformatf("%s never seen, STATUS 0x%08h", what, status));
  endtask

  // pins change 1 ns after a rising edge and are taken at the next one
  task automatic drive_pins(input bit [15:0] stream0, input bit [15:0] stream1);
    @(posedge smp_clk);
    #1;
    adc0_data = stream0;
    adc1_data = stream1;
  endtask

  // one measurement
  // the other stream steps eight pairs ahead of the judged one, so a trigger that judged the wrong
  // stream would decide before the measured step is taken
  task automatic measure(input bit source, input bit [1:0] mode, input bit later);
    bit [7:0]  baseline;
    bit [7:0]  target;
    bit [15:0] quiet;
    bit [15:0] step;
    bit [15:0] settled;
    bit [31:0] count_start;
    bit [31:0] count_end;
    bit [31:0] stamp_low;
    bit [31:0] stamp_high;
    bit [47:0] stamp_expected;
    int        decisions_start;
    int        sample_edge;
    int        latency;
    string     kind;
    string     position;
    string     name;

    case (mode)
      RISE: begin
        kind = "rise";
        baseline = 8'hce;
        target = 8'd60;
      end
      FALL: begin
        kind = "fall";
        baseline = 8'd60;
        target = 8'hce;
      end
      ENTER: begin
        kind = "enter";
        baseline = 8'h9c;
        target = 8'd0;
      end
      default: begin
        kind = "leave";
        baseline = 8'd0;
        target = 8'd100;
      end
    endcase
    quiet = {baseline, baseline};
    settled = {target, target};
    step = later ? {target, baseline} : settled;
    if (later)
      position = "later";
    else
      position = "earlier";
    name = $sformatf("stream %0d %s %s", source, kind, position);

    // trigger off, baseline, trigger on in the new mode
    axi_write(TRIG_CFG, 32'h0);
    axi_write(CTRL, APPLY);
    drive_pins(quiet, quiet);
    axi_write(TRIG_CFG, {28'h0, mode, source, 1'b1});
    axi_write(CTRL, APPLY);
    poll_status(ARMED, ARMED, $sformatf("%s: armed", name));
    axi_read(TRIG_COUNT, count_start);
    decisions_start = decisions;

    // other stream first
    if (source)
      drive_pins(settled, quiet);
    else
      drive_pins(quiet, settled);
    repeat (7)
      @(posedge smp_clk);

    // measured step
    @(posedge smp_clk);
    #1;
    if (source)
      adc1_data = step;
    else
      adc0_data = step;
    sample_edge = edge_count + 1;

    @(posedge smp_clk);
    #1;
    if (edge_count != sample_edge || (source ? dut.u_adc_input.adc1_data : dut.u_adc_input.adc0_data) !== step)
      fail($sformatf("%s: step not in the input register at edge %0d", name, sample_edge));
    adc0_data = settled;
    adc1_data = settled;
    while (edge_count < sample_edge + WATCH_EDGES)
      @(negedge smp_clk);

    // judge
    cases++;
    if (decisions == decisions_start) begin
      fail($sformatf("%s: no decision within %0d edges of edge %0d", name, WATCH_EDGES, sample_edge));
      return;
    end
    if (decisions != decisions_start + 1)
      fail($sformatf("%s: %0d decisions for one step", name, decisions - decisions_start));
    if (decision_edge < sample_edge) begin
      fail($sformatf("%s: decision at edge %0d before the step at edge %0d", name, decision_edge, sample_edge));
      return;
    end
    if (decision_position !== later)
      fail($sformatf("%s: decision position %0d", name, decision_position));

    measured++;
    latency = decision_edge - sample_edge + 1;
    if (latency > largest)
      largest = latency;
    $display("LATENCY %s: pins taken at edge %0d, decision at edge %0d, %0d cycles", name, sample_edge,
             decision_edge, latency);
    if (latency > latency_limit)
      fail($sformatf("%s: %0d cycles, limit %0d", name, latency, latency_limit));

    // the decision names the stepped sample
    axi_read(TRIG_COUNT, count_end);
    if (count_end != count_start + 1)
      fail($sformatf("%s: TRIG_COUNT from %0d to %0d", name, count_start, count_end));
    axi_read(TRIG_TS_LO, stamp_low);
    axi_read(TRIG_TS_HI, stamp_high);
    stamp_expected = 48'(2 * (sample_edge - first_pair_edge) + int'(later));
    if ({stamp_high[15:0], stamp_low} != stamp_expected)
      fail($sformatf("%s: TRIG_TS %0d, stepped sample %0d", name, {stamp_high[15:0], stamp_low},
                     stamp_expected));
  endtask

  initial begin
    bit [31:0] data;

    if (!$value$plusargs("latency_limit=%d", latency_limit))
      latency_limit = 5;

    // resets released a quarter cycle after an edge
    repeat (8)
      @(posedge smp_clk);
    #(period_ns / 4.0);
    smp_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    first_pair_edge = edge_count + 3;
    poll_status(SMP_IN_RESET, 32'h0, "end of the sample reset");

    axi_read(ID, data);
    if (data != BLOCK_ID)
      fail($sformatf("ID 0x%08h", data));
    axi_write(TRIG_LEVEL, LEVELS);
    axi_write(TRIG_HOLDOFF, 32'h0);

    for (int source = 0; source < 2; source++)
      for (int mode = 0; mode < 4; mode++)
        for (int later = 0; later < 2; later++)
          measure(source[0], mode[1:0], later[0]);

    // no figure unless every case gave a decision after its step
    if (measured == 16)
      $display("FIGURE trigger_latency_cycles %0d", largest);
    if (errors == 0 && cases == 16) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors in %0d cases)", errors, cases);
      $fatal(1, "trigger latency bench failed");
    end
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1, "trigger latency bench timed out");
  end

endmodule
