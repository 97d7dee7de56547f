module burgas_ddc_reset_tb;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_TRIG_COUNT = 12'h014;
  localparam bit [11:0] REG_TRIG_TS_LO = 12'h01c;
  localparam bit [11:0] REG_TRIG_TS_HI = 12'h020;
  localparam bit [11:0] REG_DIR_STATE = 12'h024;
  localparam bit [11:0] REG_CHAN_ENABLE = 12'h040;
  localparam bit [11:0] REG_SLOT_CFG = 12'h044;
  localparam bit [11:0] REG_TRIG_CFG = 12'h048;
  localparam bit [11:0] REG_TRIG_LEVEL = 12'h04c;
  localparam bit [11:0] REG_RD_RELEASE = 12'h104;
  localparam bit [11:0] REG_RD_BOUND4 = 12'h128;
  localparam bit [11:0] REG_RD_STRIDE4 = 12'h12c;
  localparam bit [11:0] REG_RD_STATUS = 12'h130;

  localparam bit [31:0] ID_VALUE = 32'h4244_4443;
  localparam bit [31:0] CMD_APPLY = 32'h1;
  localparam bit [31:0] CMD_RD_START = 32'h2;

  localparam int STATUS_ARMED = 0;
  localparam int STATUS_CAPTURE_READY = 1;
  localparam int STATUS_SMP_IN_RESET = 4;
  localparam int STATUS_RD_IN_RESET = 5;

  localparam int PROGRAM_WORDS = 16;

  // a crossing between smp_clk and rd_clk may take one edge more when the receiving edge follows the sending edge
  // by less than this, which covers the skew limit with the flops' setup and hold.
  localparam real NEAR_NS = 1.0;

  // design ports
  logic        smp_clk;
  logic        smp_rst_n = 1'b0;
  logic [15:0] adc0_data;
  logic [15:0] adc1_data;
  logic        rd_clk;
  logic        rd_rst_n = 1'b0;
  wire  [63:0] rd_data;
  wire         rd_valid;
  wire         rd_last;
  logic        rd_ready;
  logic        axi_clk;
  logic        axi_rst_n = 1'b0;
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
  real smp_high_ns;
  int expect_offset;
  bit verbose;
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smp_edges";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;

    // +expect_offset=N moves every expected edge N edges of its own clock later, only to show that the checks fail
    if (!$value$plusargs("expect_offset=%d", expect_offset))
      expect_offset = 0;
    verbose = $test$plusargs("verbose");
    smp_high_ns = $floor(period_ns * 500.0) / 1000.0;
  end

  // clocks: every rising edge is numbered and timed before it happens, so that a process woken by the edge sees its
  // own number. axi_clk rises on every other smp_clk edge.
  int smp_now;
  int axi_now;
  int rd_now;
  realtime smp_time [$];
  realtime rd_time [$];
  int axi_smp_edge [$];
  real rd_stretch_ns;

  initial begin
    smp_clk = 0;
    axi_clk = 0;
    smp_now = -1;
    axi_now = -1;
    #1;
    forever begin
      #(period_ns - smp_high_ns);
      smp_now++;
      smp_time.push_back($realtime);
      if (!axi_clk) begin
        axi_now++;
        axi_smp_edge.push_back(smp_now);
      end
      smp_clk = 1;
      axi_clk = !axi_clk;
      #(smp_high_ns);
      smp_clk = 0;
    end
  end

  // rd_clk starts off the smp_clk grid; a stretched low phase moves its phase when a test asks for it
  initial begin
    rd_clk = 0;
    rd_now = -1;
    rd_stretch_ns = 0;
    #4.217;
    forever begin
      rd_now++;
      rd_time.push_back($realtime);
      rd_clk = 1;
      #5.0;
      rd_clk = 0;
      #5.0;
      if (rd_stretch_ns > 0) begin
        #(rd_stretch_ns);
        rd_stretch_ns = 0;
      end
    end
  end

  function automatic real round_ps(real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic realtime smp_time_at(int k);
    if (k < smp_time.size())
      return smp_time[k];
    return smp_time[smp_time.size() - 1] + (k - smp_time.size() + 1) * period_ns;
  endfunction

  function automatic realtime rd_time_at(int k);
    if (k < rd_time.size())
      return rd_time[k];
    return rd_time[rd_time.size() - 1] + (k - rd_time.size() + 1) * 10.0;
  endfunction

  // first edge later than time t
  function automatic int smp_after(realtime t);
    int k;
    k = int'($floor((t - smp_time[0]) / period_ns));
    if (k < 0)
      k = 0;
    while (k > 0 && smp_time_at(k - 1) > t)
      k--;
    while (smp_time_at(k) <= t)
      k++;
    return k;
  endfunction

  function automatic int rd_after(realtime t);
    int low;
    int high;
    int middle;
    low = 0;
    high = rd_time.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (rd_time[middle] <= t)
        low = middle + 1;
      else
        high = middle;
    end
    if (low < rd_time.size())
      return low;
    while (rd_time_at(low) <= t)
      low++;
    return low;
  endfunction

  // edge window of a crossing: the count-th edge of the receiving clock after any sending edge from first to last
  function automatic void smp_from_rd(int first, int last, int count, output int low, output int high);
    int k;
    int late;
    realtime t;
    low = 1 << 30;
    high = -1;
    for (int r = first; r <= last; r++) begin
      t = rd_time_at(r);
      k = smp_after(t) + count - 1;
      late = smp_time_at(k - count + 1) - t < NEAR_NS;
      if (k < low)
        low = k;
      if (k + late > high)
        high = k + late;
    end
  endfunction

  function automatic void rd_from_smp(int first, int last, int count, output int low, output int high);
    int k;
    int late;
    realtime t;
    low = 1 << 30;
    high = -1;
    for (int s = first; s <= last; s++) begin
      t = smp_time_at(s);
      k = rd_after(t) + count - 1;
      late = rd_time_at(k - count + 1) - t < NEAR_NS;
      if (k < low)
        low = k;
      if (k + late > high)
        high = k + late;
    end
  endfunction

  // ADC streams sit at -100, and one pair may carry a rising step through 0
  longint step_edge;
  bit step_late;

  initial begin
    step_edge = -1;
    step_late = 0;
    adc0_data = 16'h9c9c;
    adc1_data = 16'h9c9c;
  end

  always @(negedge smp_clk) begin
    if (smp_now + 1 == step_edge)
      adc0_data <= step_late ? 16'h649c : 16'h6464;
    else
      adc0_data <= 16'h9c9c;
  end

  // each reset pin comes from a flop on its own clock, so it changes just after the edge that clocks the flop
  logic smp_rst_next = 1'b0;
  logic axi_rst_next = 1'b0;
  logic rd_rst_next = 1'b0;

  always @(posedge smp_clk)
    smp_rst_n <= smp_rst_next;

  always @(posedge axi_clk)
    axi_rst_n <= axi_rst_next;

  always @(posedge rd_clk)
    rd_rst_n <= rd_rst_next;

  // pin flop loaded with value at the given edge, which must lie ahead
  task automatic smp_reset_at(int edge_number, bit value);
    if (edge_number <= smp_now)
      fail($sformatf("bench: smp_clk edge %0d for smp_rst_n has passed", edge_number));
    while (smp_now < edge_number - 1)
      @(posedge smp_clk);
    @(negedge smp_clk);
    smp_rst_next = value;
    @(posedge smp_clk);
    if (smp_now != edge_number)
      fail($sformatf("bench: smp_rst_n changed after smp_clk edge %0d instead of %0d", smp_now, edge_number));
  endtask

  task automatic axi_reset_at(int edge_number, bit value);
    if (edge_number <= axi_now)
      fail($sformatf("bench: axi_clk edge %0d for axi_rst_n has passed", edge_number));
    while (axi_now < edge_number - 1)
      @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_next = value;
    @(posedge axi_clk);
    if (axi_now != edge_number)
      fail($sformatf("bench: axi_rst_n changed after axi_clk edge %0d instead of %0d", axi_now, edge_number));
  endtask

  task automatic rd_reset_at(int edge_number, bit value);
    if (edge_number <= rd_now)
      fail($sformatf("bench: rd_clk edge %0d for rd_rst_n has passed", edge_number));
    while (rd_now < edge_number - 1)
      @(posedge rd_clk);
    @(negedge rd_clk);
    rd_rst_next = value;
    @(posedge rd_clk);
    if (rd_now != edge_number)
      fail($sformatf("bench: rd_rst_n changed after rd_clk edge %0d instead of %0d", rd_now, edge_number));
  endtask

  // port monitors: outputs seen just after each rising edge of their clock, once the inputs driven after it settled
  logic [5:0] axi_seen [int];
  logic rd_valid_seen [int];

  always @(posedge axi_clk) begin
    int a;
    a = axi_now;
    #3;
    axi_seen[a] = {irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready};
  end

  always @(posedge rd_clk) begin
    int r;
    r = rd_now;
    #3;
    rd_valid_seen[r] = rd_valid;
  end

  // AXI master: inputs change 1 ns after an axi_clk edge and outputs are looked at 1 ns later
  int read_offered;
  int read_taken;
  int read_ready;
  int write_offered;
  int write_taken;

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
  end

  task automatic axi_cycle();
    if (!(axi_now >= 0 && $realtime == smp_time[axi_smp_edge[axi_now]] + 1.0)) begin
      @(posedge axi_clk);
      #1;
    end
  endtask

  task automatic axi_next();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic axi_read(bit [11:0] addr, output logic [31:0] data);
    int cycles;
    data = 'x;
    axi_cycle();
    read_offered = axi_now;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    #1;
    for (cycles = 0; s_axi_arready !== 1'b1; cycles++) begin
      if (cycles > 40) begin
        fail($sformatf("read of %h not taken", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
      axi_next();
      #1;
    end
    axi_next();
    read_taken = axi_now;
    s_axi_arvalid = 1'b0;
    #1;
    for (cycles = 0; s_axi_rvalid !== 1'b1; cycles++) begin
      if (cycles > 40) begin
        fail($sformatf("no read data for %h", addr));
        return;
      end
      axi_next();
      #1;
    end
    read_ready = axi_now;
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("read response %b for %h", s_axi_rresp, addr));
    axi_next();
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data);
    int cycles;
    axi_cycle();
    write_offered = axi_now;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    #1;
    for (cycles = 0; !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1); cycles++) begin
      if (cycles > 40) begin
        fail($sformatf("write to %h not taken", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      axi_next();
      #1;
    end
    axi_next();
    write_taken = axi_now;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    #1;
    for (cycles = 0; s_axi_bvalid !== 1'b1; cycles++) begin
      if (cycles > 40) begin
        fail($sformatf("no write response for %h", addr));
        return;
      end
      axi_next();
      #1;
    end
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write response %b for %h", s_axi_bresp, addr));
    axi_next();
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    logic [31:0] value;
    axi_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
  endtask

  task automatic wait_status(int bit_index, bit value, string what, int limit = 200);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      axi_read(REG_STATUS, status);
      if (status[bit_index] === value)
        return;
    end
    fail($sformatf("STATUS bit %0d never read %0d %s", bit_index, value, what));
  endtask

  task automatic wait_settled(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      axi_read(REG_STATUS, status);
      if (status[STATUS_SMP_IN_RESET] === 1'b0 && status[STATUS_RD_IN_RESET] === 1'b0)
        return;
    end
    fail($sformatf("STATUS still shows a reset %s", what));
  endtask

  // STATUS reads, by smp_clk edge number
  typedef struct {
    int taken;
    int ready;
    logic [31:0] value;
  } status_read;

  status_read status_reads [$];
  int read_take_cycles;
  int read_data_cycles;

  function automatic int axi_floor(int k);
    return (k - axi_smp_edge[0]) >>> 1;
  endfunction

  function automatic int axi_ceil(int k);
    return (k - axi_smp_edge[0] + 1) >>> 1;
  endfunction

  // smp_clk edge of the count-th axi_clk edge after smp_clk edge k
  function automatic int axi_edge_after(int k, int count);
    return axi_smp_edge[0] + 2 * (axi_ceil(k + 1) + count - 1);
  endfunction

  // STATUS read offered just after axi_clk edge offer, or at once if that has passed
  task automatic status_read_at(int offer);
    logic [31:0] value;
    if (axi_now < offer) begin
      while (axi_now < offer)
        @(posedge axi_clk);
      #1;
    end
    axi_read(REG_STATUS, value);
    status_reads.push_back('{axi_smp_edge[read_taken], axi_smp_edge[read_ready], value});
  endtask

  // STATUS reads around a change expected just after one smp_clk edge from low to high: one that returns its data
  // by low and one taken after high. They are placed from the slave's read timing measured at power-up, but the
  // checks use the edges recorded. Mode 0 puts the first read closest to the window, mode 1 the last, mode 2 adds a
  // read whose own window straddles low, and mode 3 adds a read ahead of those of mode 0.
  task automatic bracket_change(int low, int high, int mode);
    int first_offer;
    int cycle;
    cycle = read_take_cycles + read_data_cycles + 1;
    case (mode)
      1: first_offer = axi_ceil(high + 1) - read_take_cycles - cycle;
      2: first_offer = axi_ceil(low - 1) - read_take_cycles - cycle;
      3: first_offer = axi_floor(low) - read_take_cycles - read_data_cycles - cycle;
      default: first_offer = axi_floor(low) - read_take_cycles - read_data_cycles;
    endcase
    for (int n = 0; n < (mode >= 2 ? 3 : 2); n++)
      status_read_at(first_offer + n * cycle);
    if (verbose)
      $display("bench: reads around smp_clk edge %0d to %0d: data by edge %0d, taken at edge %0d", low, high,
               status_reads[$-1].ready, status_reads[$].taken);
  endtask

  task automatic status_until_clear(int bit_index, int limit = 40);
    for (int n = 0; n < limit; n++) begin
      status_read_at(0);
      if (status_reads[$].value[bit_index] === 1'b0)
        return;
    end
  endtask

  // a read returns the register as it stood at one axi_clk edge from the one that took its address to the one after
  // which rvalid is high, since the slave's cycle counts are left open. A bit that changes just after smp_clk edge x
  // therefore reads new only if x is before the latter, and old only if x is at or after the former. Reads outside
  // [from, to] are ignored.
  function automatic void check_change(string what, int bit_index, bit new_value, int low, int high, int from,
                                       int to);
    int last_old;
    int first_new;
    int olds;
    int news;
    bit changed;
    last_old = -1;
    first_new = 1 << 30;
    olds = 0;
    news = 0;
    changed = 0;
    foreach (status_reads[i]) begin
      if (status_reads[i].taken < from || status_reads[i].ready > to)
        continue;
      if (status_reads[i].value[bit_index] === new_value) begin
        news++;
        changed = 1;
        if (status_reads[i].ready < first_new)
          first_new = status_reads[i].ready;
      end else begin
        olds++;
        if (changed)
          fail($sformatf("%s: STATUS %h taken at smp_clk edge %0d shows the old value after a read showed the new one",
                         what, status_reads[i].value, status_reads[i].taken));
        if (status_reads[i].taken > last_old)
          last_old = status_reads[i].taken;
      end
    end
    if (verbose)
      $display("bench: %s seen at smp_clk edge %0d to %0d, expected %0d to %0d", what, last_old, first_new - 1,
               low, high);
    if (olds > 0 && last_old > high)
      fail($sformatf("%s: a read taken at smp_clk edge %0d still shows the old value, expected the change at edge %0d to %0d",
                     what, last_old, low, high));
    else if (news > 0 && first_new - 1 < low)
      fail($sformatf("%s: a read whose data came after smp_clk edge %0d shows the new value, expected the change at edge %0d to %0d",
                     what, first_new, low, high));
    else if (olds == 0 || news == 0)
      fail($sformatf("%s: no read on each side of the change (%0d before, %0d after)", what, olds, news));
  endfunction

  // common steps
  longint origin_edge;

  function automatic bit on_axi_edge(int k);
    return (k - axi_smp_edge[0]) % 2 == 0;
  endfunction

  task automatic power_up();
    logic [31:0] value;
    rd_ready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    smp_reset_at(12, 1);
    origin_edge = 12 + 3 + expect_offset;
    axi_reset_at(axi_now + 2, 1);
    rd_reset_at(rd_now + 2, 1);
    wait_settled("after power-up");

    // read timing of an idle slave, for placing reads
    repeat (2) axi_next();
    axi_read(REG_ID, value);
    read_take_cycles = read_taken - read_offered;
    read_data_cycles = read_ready - read_taken;
  endtask

  task automatic write_capture_setup();
    axi_write(REG_SLOT_CFG, 32'h4);
    axi_write(REG_CHAN_ENABLE, 32'h1);
    axi_write(REG_TRIG_CFG, 32'h1);
    axi_write(REG_TRIG_LEVEL, 32'h0000_0a00);
    axi_write(REG_RD_RELEASE, 32'h7);
    axi_write(REG_RD_BOUND4, PROGRAM_WORDS - 1);
    axi_write(REG_RD_STRIDE4, 32'h1);
  endtask

  // a rising step on one sample, judged once the trigger is armed; its recorded timestamp counts from origin_edge
  task automatic trigger_step(bit late, int decisions, string what);
    longint step;
    longint expected;
    logic [31:0] count;
    logic [31:0] low;
    logic [31:0] high;
    wait_status(STATUS_ARMED, 1, what);
    step = smp_now + 5 + (smp_now % 3);
    step_late = late;
    step_edge = step;
    while (smp_now < step + 12)
      @(posedge smp_clk);
    step_edge = -1;
    expected = 2 * (step - origin_edge) + late;
    axi_read(REG_TRIG_COUNT, count);
    axi_read(REG_TRIG_TS_LO, low);
    axi_read(REG_TRIG_TS_HI, high);
    if (verbose)
      $display("bench: %s: step on the %0s sample of the pair at smp_clk edge %0d, TRIG_TS %0d, expected %0d", what,
               late ? "later" : "earlier", step, {high[15:0], low}, expected);
    if (count !== 32'(decisions))
      fail($sformatf("%s: TRIG_COUNT %h, expected %0d", what, count, decisions));
    else if ({high[15:0], low} !== 48'(expected))
      fail($sformatf("%s: step on the %0s sample of the pair taken at smp_clk edge %0d has timestamp %0d, expected %0d",
                     what, late ? "later" : "earlier", step, {high[15:0], low}, expected));
  endtask

  task automatic capture_segment(bit late, string what);
    logic [31:0] state;
    int polls;
    axi_write(REG_CTRL, CMD_APPLY);
    trigger_step(late, 1, what);
    state = 0;
    for (polls = 0; polls < 300 && state[14:8] !== 7'd1; polls++)
      axi_read(REG_DIR_STATE, state);
    if (state[14:8] !== 7'd1)
      fail($sformatf("%s: segment not closed, DIR_STATE %h", what, state));
  endtask

  // a program whose words wait in the FIFO with rd_ready low, so rd_valid stays high
  task automatic hold_readout(string what);
    int cycles;
    logic [31:0] state;
    state = 1;
    for (cycles = 0; cycles < 100 && state[0] !== 1'b0; cycles++)
      axi_read(REG_RD_STATUS, state);
    @(negedge rd_clk);
    rd_ready = 0;
    axi_write(REG_CTRL, CMD_RD_START);
    for (cycles = 0; cycles < 300 && rd_valid !== 1'b1; cycles++)
      @(posedge rd_clk);
    repeat (2) @(posedge rd_clk);
    if (rd_valid !== 1'b1)
      fail($sformatf("%s: rd_valid not high after rd_start", what));
  endtask

  // rd_valid low just after every rd_clk edge from first to last
  function automatic void check_rd_valid_low(int first, int last, string what);
    for (int r = first; r <= last; r++)
      if (rd_valid_seen.exists(r) && rd_valid_seen[r] !== 1'b0) begin
        fail($sformatf("%s: rd_valid %b after rd_clk edge %0d", what, rd_valid_seen[r], r));
        return;
      end
  endfunction

  // step 6 of the FIFO's reset sequence after the sample domain enters reset at edge entry: step 2 on rd_clk, step 3
  // on smp_clk, step 4 once both step 3 and the pin allow it, steps 5 and 6 across again
  function automatic void sequence_end(int entry, int step4_earliest, output int step6_low, output int step6_high);
    int step2_low;
    int step2_high;
    int step3_low;
    int step3_high;
    int step4_low;
    int step4_high;
    int step5_low;
    int step5_high;
    rd_from_smp(entry, entry, 2, step2_low, step2_high);
    smp_from_rd(step2_low, step2_high, 3, step3_low, step3_high);
    step4_low = step3_low + 1 > step4_earliest ? step3_low + 1 : step4_earliest;
    step4_high = step3_high + 1 > step4_earliest ? step3_high + 1 : step4_earliest;
    rd_from_smp(step4_low, step4_high, 2, step5_low, step5_high);
    smp_from_rd(step5_low, step5_high, 3, step6_low, step6_high);
  endfunction

  // smp_rst_n alone, pulled low at a known smp_clk edge
  task automatic test_smp_edges();
    real lead_ns [8] = '{0.45, 1.9, 3.6, 5.2, 6.9, 8.7, 2.7, 7.8};
    int hold [8] = '{12, 8, 18, 18, 11, 13, 18, 20};
    int fall;
    int rise;
    int entry;
    int rd_fall;
    int step2_low;
    int step2_high;
    int step6_low;
    int step6_high;
    int sequence_low;
    int sequence_high;
    int rd_flag_set;
    int smp_flag_set;
    int smp_flag_clear_low;
    int smp_flag_clear_high;
    int next_start;
    logic [3:0] first_bits;
    realtime t;
    write_capture_setup();
    for (int trial = 0; trial < 8; trial++) begin
      capture_segment(trial[0], $sformatf("smp_edges trial %0d", trial));
      hold_readout($sformatf("smp_edges trial %0d", trial));
      status_reads.delete();

      // rd_clk phase set so that its first edge after the entry edge follows it by lead_ns
      @(posedge rd_clk);
      t = rd_time[rd_now];
      fall = smp_after(t + 150.0 - lead_ns[trial]) - 2;

      // bit 5 sets one smp_clk edge after bits 0 to 3 clear, and a read tells them apart only if that edge is an
      // axi_clk edge
      if (trial == 6 && on_axi_edge(fall + 2))
        fall++;
      rd_stretch_ns = round_ps(smp_time_at(fall + 2) + lead_ns[trial] - (t + 150.0));
      rise = fall + hold[trial];

      // entry at fall + 2, exit at rise + 2, timestamp 0 on the pair taken at rise + 3
      entry = fall + 2 + expect_offset;
      origin_edge = rise + 3 + expect_offset;

      // bit 5 follows on smp_clk and bit 4 through axi_clk, so the offset of bit 4 counts axi_clk edges
      rd_flag_set = entry + 1;
      smp_flag_set = axi_edge_after(fall + 2, 2) + 2 * expect_offset;
      fork
        begin
          smp_reset_at(fall, 0);
          smp_reset_at(rise, 1);
        end
        begin
          // reads around the entry, or around bit 5 or bit 4 setting
          if (trial < 6)
            bracket_change(entry, entry, trial % 3);
          else if (trial == 6)
            bracket_change(rd_flag_set, rd_flag_set, 3);
          else
            bracket_change(smp_flag_set, smp_flag_set, 3);

          rd_from_smp(entry, entry, 2, step2_low, step2_high);
          sequence_end(entry, rise + 3 + expect_offset, step6_low, step6_high);
          sequence_end(fall + 2, rise + 3, sequence_low, sequence_high);
          smp_flag_clear_low = axi_edge_after(sequence_low + 1, 2) + 2 * expect_offset;
          smp_flag_clear_high = axi_edge_after(sequence_high + 1, 2) + 2 * expect_offset;

          // reads around step 6, or around bit 4 clearing
          if (trial < 6)
            bracket_change(step6_low, step6_high, trial[1]);
          else
            bracket_change(smp_flag_clear_low, smp_flag_clear_high, 3);
          status_until_clear(STATUS_SMP_IN_RESET);
        end
      join
      next_start = rd_now;

      // entry seen through the FIFO's read side: rd_valid falls at the 2nd rd_clk edge after the entry edge
      rd_fall = -1;
      for (int r = step2_low - 8; r < next_start && rd_fall < 0; r++)
        if (rd_valid_seen[r] !== 1'b1)
          rd_fall = r;
      if (rd_fall < step2_low || rd_fall > step2_high)
        fail($sformatf("smp_edges trial %0d: smp_rst_n fell after smp_clk edge %0d, rd_valid fell at rd_clk edge %0d, expected %0d to %0d",
                       trial, fall, rd_fall, step2_low, step2_high));
      check_rd_valid_low(rd_fall, next_start, $sformatf("smp_edges trial %0d after the entry", trial));

      // entry and the end of the FIFO's reset sequence seen in STATUS
      check_change($sformatf("smp_edges trial %0d: STATUS.smp_in_reset set", trial), STATUS_SMP_IN_RESET, 1,
                   smp_flag_set, smp_flag_set, 0, step6_low);
      check_change($sformatf("smp_edges trial %0d: STATUS.capture_ready cleared", trial), STATUS_CAPTURE_READY, 0,
                   entry, entry, 0, rise);
      check_change($sformatf("smp_edges trial %0d: STATUS.rd_in_reset set", trial), STATUS_RD_IN_RESET, 1,
                   rd_flag_set, rd_flag_set, 0, rise);
      check_change($sformatf("smp_edges trial %0d: STATUS.rd_in_reset cleared", trial), STATUS_RD_IN_RESET, 0,
                   step6_low, step6_high, rise, 1 << 30);
      check_change($sformatf("smp_edges trial %0d: STATUS.smp_in_reset cleared", trial), STATUS_SMP_IN_RESET, 0,
                   smp_flag_clear_low, smp_flag_clear_high, rise, 1 << 30);

      // bits 0 to 3 of each read come from before the entry edge, as in the trial's first read, or from after it,
      // and bits 4 and 5 set only after them
      first_bits = status_reads[0].value[3:0];
      foreach (status_reads[i])
        if (status_reads[i].ready <= rise) begin
          if (status_reads[i].value[3:0] !== first_bits && status_reads[i].value[3:0] !== 4'b0000)
            fail($sformatf("smp_edges trial %0d: STATUS %h, taken at smp_clk edge %0d with the entry at %0d, mixes bits 0 to 3 from before and after the entry",
                           trial, status_reads[i].value, status_reads[i].taken, fall + 2));
          else if (status_reads[i].value[3:0] !== 4'b0000 && status_reads[i].value[5:4] !== 2'b00)
            fail($sformatf("smp_edges trial %0d: STATUS %h, taken at smp_clk edge %0d with the entry at %0d, sets bit 4 or 5 with bits 0 to 3 from before the entry",
                           trial, status_reads[i].value, status_reads[i].taken, fall + 2));
        end
      $display("smp_edges trial %0d: smp_rst_n low after smp_clk edges %0d to %0d, first rd_clk edge %0.3f ns after the entry edge, rd_valid low from rd_clk edge %0d, %0d STATUS reads",
               trial, fall, rise, rd_time_at(rd_after(smp_time_at(fall + 2))) - smp_time_at(fall + 2), rd_fall,
               status_reads.size());
    end

    // the last release is checked by the timestamp of one more step
    axi_write(REG_CTRL, CMD_APPLY);
    trigger_step(1, 1, "smp_edges after the last release");
  endtask

  // axi_rst_n alone, with read data or a write response waiting and irq high
  task automatic test_axi_edges();
    int read_latency;
    int write_latency;
    int taken;
    int fall;
    int rise;
    int entry;
    int leave;
    int expected;
    int cycles;
    bit read_access;
    bit offered_in_reset;
    bit hold_read;
    logic [5:0] waiting;
    logic [31:0] value;

    // handshake latency of an idle slave, counted from the edge after which the valid rises
    for (int n = 0; n < 3; n++) begin
      repeat (3) axi_next();
      axi_read(REG_ID, value);
      if (n > 0 && read_taken - read_offered != read_latency)
        fail($sformatf("read taken %0d cycles after it was offered, before %0d", read_taken - read_offered,
                       read_latency));
      read_latency = read_taken - read_offered;
      repeat (3) axi_next();
      axi_write(REG_IRQ_ENABLE, 0);
      if (n > 0 && write_taken - write_offered != write_latency)
        fail($sformatf("write taken %0d cycles after it was offered, before %0d", write_taken - write_offered,
                       write_latency));
      write_latency = write_taken - write_offered;
    end
    $display("axi_edges: an idle slave takes a read %0d and a write %0d axi_clk edges after the valid rises",
             read_latency, write_latency);

    for (int trial = 0; trial < 4; trial++) begin
      read_access = trial[0];
      offered_in_reset = trial[1];
      hold_read = trial[0] ^ trial[1];

      // irq high from a refused apply
      axi_write(REG_IRQ_ENABLE, 32'h8);
      axi_write(REG_SLOT_CFG, 32'h3);
      axi_write(REG_CTRL, CMD_APPLY);
      for (cycles = 0; cycles < 40 && irq !== 1'b1; cycles++)
        axi_next();
      if (irq !== 1'b1)
        fail($sformatf("axi_edges trial %0d: irq not high after a refused apply", trial));

      // read data or a write response left waiting, since the slave serves one at a time
      axi_next();
      if (hold_read) begin
        s_axi_araddr = REG_ID;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b0;
      end else begin
        s_axi_awaddr = REG_IRQ_ENABLE;
        s_axi_wdata = 32'h8;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b0;
      end
      #1;
      for (cycles = 0; cycles < 40 && (hold_read ? s_axi_arready : s_axi_awready) !== 1'b1; cycles++) begin
        axi_next();
        #1;
      end
      axi_next();
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      #1;
      for (cycles = 0; cycles < 40 && (hold_read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1; cycles++) begin
        axi_next();
        #1;
      end
      if ((hold_read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1)
        fail($sformatf("axi_edges trial %0d: %0s not waiting", trial, hold_read ? "read data" : "write response"));
      waiting = hold_read ? 6'b110000 : 6'b100100;

      // pin low for 4 to 7 cycles; the next access is offered in reset or in the first cycle after it
      fall = axi_now + 2;
      axi_reset_at(fall, 0);
      repeat (3) axi_next();
      s_axi_araddr = REG_ID;
      s_axi_awaddr = REG_IRQ_ENABLE;
      s_axi_wdata = 32'h5;
      s_axi_wstrb = 4'hf;
      if (offered_in_reset) begin
        s_axi_arvalid = read_access;
        s_axi_awvalid = !read_access;
        s_axi_wvalid = !read_access;
      end
      rise = fall + 4 + trial;
      axi_reset_at(rise, 1);
      repeat (2) @(posedge axi_clk);
      #1;
      s_axi_arvalid = read_access;
      s_axi_awvalid = !read_access;
      s_axi_wvalid = !read_access;
      taken = -1;
      #1;
      for (cycles = 0; cycles < 40 && taken < 0; cycles++) begin
        if (read_access ? s_axi_arready === 1'b1 : s_axi_awready === 1'b1) begin
          axi_next();
          taken = axi_now;
          s_axi_arvalid = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_rready = 1'b1;
          s_axi_bready = 1'b1;
        end else
          axi_next();
        #1;
      end
      for (cycles = 0; cycles < 40 && (read_access ? s_axi_rvalid : s_axi_bvalid) !== 1'b1; cycles++) begin
        axi_next();
        #1;
      end
      if (read_access && s_axi_rdata !== ID_VALUE)
        fail($sformatf("axi_edges trial %0d: first read after the reset returned %h", trial, s_axi_rdata));
      axi_next();
      s_axi_rready = 1'b0;
      s_axi_bready = 1'b0;

      // entry: the waiting response and irq still up after the 1st edge, every output down after the 2nd
      entry = fall + 2 + expect_offset;
      leave = rise + 2 + expect_offset;
      if ((axi_seen[entry - 1] & waiting) !== waiting)
        fail($sformatf("axi_edges trial %0d: irq, rvalid, arready, bvalid, wready, awready %b after axi_clk edge %0d, one before the entry edge",
                       trial, axi_seen[entry - 1], entry - 1));
      for (int a = entry; a <= leave; a++)
        if (axi_seen[a] !== 6'b000000) begin
          fail($sformatf("axi_edges trial %0d: irq, rvalid, arready, bvalid, wready, awready %b after axi_clk edge %0d, in reset from %0d to %0d",
                         trial, axi_seen[a], a, entry, leave));
          break;
        end

      // exit: an access offered in the first cycle after the exit is taken normally, so it takes as many cycles
      // from the exit edge as on the idle slave measured above
      expected = leave + (read_access ? read_latency : write_latency);
      if (taken != expected)
        fail($sformatf("axi_edges trial %0d: %0s offered %0s taken at axi_clk edge %0d, expected %0d (pin rose after edge %0d)",
                       trial, read_access ? "read" : "write", offered_in_reset ? "in reset" : "after the exit",
                       taken, expected, rise));
      $display("axi_edges trial %0d: axi_rst_n low after axi_clk edges %0d to %0d, %0s offered %0s taken at edge %0d",
               trial, fall, rise, read_access ? "read" : "write", offered_in_reset ? "in reset" : "after the exit",
               taken);

      // interrupt registers back at their reset values
      reg_expect(REG_IRQ_STATUS, 0, 32'h1f, $sformatf("axi_edges trial %0d: IRQ_STATUS after the reset", trial));
      reg_expect(REG_IRQ_ENABLE, read_access ? 32'h0 : 32'h5, 32'h1f,
                 $sformatf("axi_edges trial %0d: IRQ_ENABLE after the reset", trial));
      if (irq !== 1'b0)
        fail($sformatf("axi_edges trial %0d: irq high after the reset", trial));
    end
  endtask

  // rd_rst_n alone, released at several phases of rd_clk against smp_clk
  task automatic test_rd_window();
    int fall;
    int rise;
    int entry;
    int leave;
    int base;
    int low;
    int high;
    int step1_low;
    int step1_high;
    int step2_low;
    int step2_high;
    int step3_low;
    int step3_high;
    int step4_low;
    int step4_high;
    int step5_low;
    int step5_high;
    int step6_low;
    int step6_high;
    int words;
    int cycles;
    int next_start;
    real phase_ns;
    realtime t;
    write_capture_setup();
    capture_segment(0, "rd_window");
    for (int trial = 0; trial < 10; trial++) begin
      hold_readout($sformatf("rd_window trial %0d", trial));
      status_reads.delete();
      phase_ns = (trial + 0.5) * period_ns / 10.0;
      fall = rd_now + 8;
      rise = fall + 14 + trial % 3;
      entry = fall + 2 + expect_offset;
      leave = rise + 2 + expect_offset;
      fork
        begin
          rd_reset_at(fall, 0);

          // released phase_ns after an smp_clk edge
          while (rd_now < rise - 1)
            @(posedge rd_clk);
          t = rd_time[rd_now];
          base = smp_after(t + 10.0 - phase_ns);
          rd_stretch_ns = round_ps(smp_time_at(base) + phase_ns - (t + 10.0));
          rd_reset_at(rise, 1);
        end
        begin
          // step 1 at the 3rd smp_clk edge after the output register entered reset
          smp_from_rd(entry, entry, 3, step1_low, step1_high);
          bracket_change(step1_low, step1_high, trial % 3);

          // exit: steps 2 and 3 have passed by the release, step 4 follows the output register's synchronizer,
          // the read side leaves reset at step 5, and the bit clears at step 6
          while (rd_now < rise)
            @(posedge rd_clk);
          rd_from_smp(step1_low, step1_high, 2, step2_low, step2_high);
          smp_from_rd(step2_low, step2_high, 3, step3_low, step3_high);
          smp_from_rd(leave, leave, 3, step4_low, step4_high);
          if (step3_low + 1 > step4_low)
            step4_low = step3_low + 1;
          if (step3_high + 1 > step4_high)
            step4_high = step3_high + 1;
          rd_from_smp(step4_low, step4_high, 2, step5_low, step5_high);
          smp_from_rd(step5_low, step5_high, 3, step6_low, step6_high);
          bracket_change(step6_low, step6_high, trial[1]);
          status_until_clear(STATUS_RD_IN_RESET);
        end
      join
      next_start = rd_now;

      // entry on rd_clk, exact: rd_valid still high after edge fall + 1, low after fall + 2
      if (rd_valid_seen[entry - 1] !== 1'b1 || rd_valid_seen[entry] !== 1'b0)
        fail($sformatf("rd_window trial %0d: rd_rst_n fell after rd_clk edge %0d, rd_valid %b after edge %0d and %b after edge %0d, expected 1 then 0",
                       trial, fall, rd_valid_seen[entry - 1], entry - 1, rd_valid_seen[entry], entry));
      check_rd_valid_low(entry, next_start, $sformatf("rd_window trial %0d after the entry", trial));
      check_change($sformatf("rd_window trial %0d: STATUS.rd_in_reset set", trial), STATUS_RD_IN_RESET, 1,
                   step1_low, step1_high, 0, smp_after(rd_time[rise]));

      // the read side's exit as the reset sequence gives it, and as stated: rise + 5 to rise + 8, with the bit
      // clear 16.7 to 33.3 ns later
      if (step5_low < rise + 5 + expect_offset || step5_high > rise + 8 + expect_offset)
        fail($sformatf("rd_window trial %0d: the reset sequence puts the read side's exit at rd_clk edge %0d to %0d, outside %0d to %0d",
                       trial, step5_low, step5_high, rise + 5 + expect_offset, rise + 8 + expect_offset));
      check_change($sformatf("rd_window trial %0d: STATUS.rd_in_reset cleared", trial), STATUS_RD_IN_RESET, 0,
                   step6_low, step6_high, smp_after(rd_time[rise]), 1 << 30);
      low = smp_after(rd_time_at(rise + 5 + expect_offset) + 2.0 * period_ns - 0.01);
      high = smp_after(rd_time_at(rise + 8 + expect_offset) + 4.0 * period_ns + 0.01) - 1;
      check_change($sformatf("rd_window trial %0d: STATUS.rd_in_reset cleared, stated window", trial),
                   STATUS_RD_IN_RESET, 0, low, high, smp_after(rd_time[rise]), 1 << 30);
      $display("rd_window trial %0d: rd_rst_n low after rd_clk edges %0d to %0d, released %0.3f ns after an smp_clk edge, read side out at rd_clk edge +%0d to +%0d, %0d STATUS reads",
               trial, fall, rise, rd_time[rise] - smp_time_at(smp_after(rd_time[rise]) - 1), step5_low - rise,
               step5_high - rise, status_reads.size());
    end

    // the first word after the reset is taken in the first cycle that offers it
    @(negedge rd_clk);
    rd_ready = 1;
    axi_write(REG_CTRL, CMD_RD_START);
    words = 0;
    for (cycles = 0; cycles < 400 && words < PROGRAM_WORDS; cycles++) begin
      @(posedge rd_clk);
      #4;
      if (rd_valid === 1'b1) begin
        words++;
        if (rd_last !== (words == PROGRAM_WORDS))
          fail($sformatf("rd_window: rd_last %b on word %0d of %0d", rd_last, words, PROGRAM_WORDS));
      end
    end
    if (words != PROGRAM_WORDS)
      fail($sformatf("rd_window: %0d words after the last reset, expected %0d", words, PROGRAM_WORDS));
  endtask

  // smp_rst_n alone, released at known smp_clk edges of both parities against axi_clk
  task automatic test_timestamp_origin();
    int fall;
    int rise;
    axi_write(REG_TRIG_CFG, 32'h1);
    axi_write(REG_TRIG_LEVEL, 32'h0000_0a00);
    for (int trial = 0; trial < 6; trial++) begin
      if (trial > 0) begin
        fall = smp_now + 2;
        smp_reset_at(fall, 0);
        rise = fall + 4 + trial;
        if (on_axi_edge(rise) != trial[0])
          rise++;
        smp_reset_at(rise, 1);
        origin_edge = rise + 3 + expect_offset;
        wait_settled($sformatf("timestamp_origin trial %0d", trial));
        $display("timestamp_origin trial %0d: smp_rst_n released after smp_clk edge %0d, %0s axi_clk edge", trial,
                 rise, on_axi_edge(rise) ? "an" : "not an");
      end
      axi_write(REG_CTRL, CMD_APPLY);
      trigger_step(trial[0], 1, $sformatf("timestamp_origin trial %0d", trial));
      trigger_step(!trial[0], 2, $sformatf("timestamp_origin trial %0d, second step", trial));
    end
  endtask

  // bench top
  initial begin
    power_up();
    case (test_name)
      "smp_edges": test_smp_edges();
      "axi_edges": test_axi_edges();
      "rd_window": test_rd_window();
      "timestamp_origin": test_timestamp_origin();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200_000;
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
