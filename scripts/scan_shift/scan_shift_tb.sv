`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 8;
`else
    localparam int CHAINS = 4;
`endif
    localparam int WINDOW = 128;
    localparam real PERIOD = 40.0;

    logic clock = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    int length [CHAINS];
    bit invert [CHAINS];
    int longest = 0;
    int errors = 0;

    // every clock port runs on the shift clock, resets held off, functional inputs at 0
`ifdef SCAN_TOP
    burgas_ddc dut (
        .smp_clk       (clock),
        .smp_rst_n     (1'b1),
        .adc0_data     (16'd0),
        .adc1_data     (16'd0),
        .rd_clk        (clock),
        .rd_rst_n      (1'b1),
        .rd_data       (),
        .rd_valid      (),
        .rd_last       (),
        .rd_ready      (1'b0),
        .axi_clk       (clock),
        .axi_rst_n     (1'b1),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .irq           (),
        .test_mode     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    ddc_channel dut (
        .smp_clk        (clock),
        .rst_n          (1'b1),
        .adc0_data      (16'd0),
        .adc1_data      (16'd0),
        .trig_valid     (1'b0),
        .trig_pos       (1'b0),
        .out_data       (),
        .out_valid      (),
        .out_mark       (),
        .out_mark_pos   (),
        .chan_id        (2'd0),
        .cfg_stream_sel (1'b0),
        .cfg_fcw        (32'd0),
        .cfg_decim      (6'd0),
        .cfg_cic_shift  (5'd0),
        .cfg_pattern    (1'b0),
        .test_mode      (1'b1),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`endif

    // pseudo-random bits, a different sequence for each chain and pass
    function automatic bit pattern(int chain, int pass, int index);
        logic [31:0] value;
        value = index * 32'h9e3779b1 + (chain * 2 + pass + 1) * 32'h85ebca6b;
        value = value ^ (value >> 15);
        value = value * 32'h2c1b3c6d;
        value = value ^ (value >> 12);
        value = value * 32'h297a2d39;
        value = value ^ (value >> 15);
        return value[7];
    endfunction

    // one shift cycle: scan_in set while the clock is low, scan_out read just before the rising edge
    task automatic shift(input int pass, input int cycle, output logic [CHAINS-1:0] sampled);
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, pass, cycle);
        #(PERIOD / 4);
        sampled = scan_out;
        #(PERIOD / 4);
        clock = 1'b1;
        #(PERIOD / 2);
        clock = 1'b0;
    endtask

    logic [CHAINS-1:0] sampled;
    int unknown [CHAINS];
    int early [CHAINS];
    int mismatches [CHAINS];
    int captured_unknown [CHAINS];
    int changed [CHAINS];
    int loaded = 0;
    bit load_done = 1'b0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
                $fatal(1, "no length given for chain %0d", chain);
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
                $fatal(1, "no inversion given for chain %0d", chain);
            if (length[chain] < 1) begin
                $error("chain %0d: length %0d", chain, length[chain]);
                errors++;
            end
            if (length[chain] > longest) longest = length[chain];
        end

        // load: the chain holds X until the first bit arrives after exactly its length
        #(PERIOD / 2);
        loaded = longest + WINDOW;
        for (int cycle = 0; cycle < loaded; cycle++) begin
            shift(0, cycle, sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < length[chain]) begin
                    if ($isunknown(sampled[chain])) unknown[chain]++;
                    else if (cycle == length[chain] - 1) early[chain]++;
                end else if (cycle < length[chain] + WINDOW) begin
                    if (sampled[chain] !== (pattern(chain, 0, cycle - length[chain]) ^ invert[chain])) begin
                        if (mismatches[chain] < 4)
                            $display("chain %0d: load cycle %0d reads %b, expected %b", chain, cycle, sampled[chain],
                                     pattern(chain, 0, cycle - length[chain]) ^ invert[chain]);
                        mismatches[chain]++;
                    end
                end
            end
        end

        load_done = 1'b1;

        // one capture cycle
        scan_en = 1'b0;
        scan_in = '0;
        #(PERIOD / 2);
        clock = 1'b1;
        #(PERIOD / 2);
        clock = 1'b0;
        scan_en = 1'b1;

        // unload: captured values first, then the new pattern after exactly the chain's length
        for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
            shift(1, cycle, sampled);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < length[chain]) begin
                    // a capture that only shifted would bring the loaded pattern one place on
                    if (sampled[chain] !== pattern(chain, 0, loaded - length[chain] + cycle + 1)) changed[chain]++;
                    if ($isunknown(sampled[chain])) begin
                        if (captured_unknown[chain] < 4)
                            $display("chain %0d: captured bit %0d from the output end is %b", chain, cycle, sampled[chain]);
                        captured_unknown[chain]++;
                    end
                end else if (cycle < length[chain] + WINDOW) begin
                    if (sampled[chain] !== (pattern(chain, 1, cycle - length[chain]) ^ invert[chain])) begin
                        if (mismatches[chain] < 8)
                            $display("chain %0d: unload cycle %0d reads %b, expected %b", chain, cycle, sampled[chain],
                                     pattern(chain, 1, cycle - length[chain]) ^ invert[chain]);
                        mismatches[chain]++;
                    end
                end
            end
        end

        $display("%5s %7s %8s %10s %9s %8s %8s", "chain", "length", "unknown", "mismatches", "captured", "changed",
                 "verdict");
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit good;
            good = mismatches[chain] == 0 && early[chain] == 0 && captured_unknown[chain] == 0 && length[chain] > 0
                && changed[chain] > 0;
            $display("%5d %7d %8d %10d %9s %8d %8s", chain, length[chain], unknown[chain], mismatches[chain],
                     captured_unknown[chain] == 0 ? "known" : $sformatf("%0d X", captured_unknown[chain]),
                     changed[chain], good ? "pass" : "FAIL");
            if (changed[chain] == 0)
                $display("chain %0d: the capture cycle only shifted the chain", chain);
            if (early[chain] != 0)
                $display("chain %0d: scan_out was known one cycle before the chain's length", chain);
            if (!good) errors++;
        end
        $display("FIGURE shift_cycles %0d", 2 * (longest + WINDOW) + 1);
        if (errors != 0) $error("SCAN FAIL: %0d chains failed", errors);
        else $display("SCAN PASS");
        $finish;
    end

endmodule

`ifdef SCAN_TOP
// The chains reach neither the memories' words nor their read registers, and the memories read while the
// chains shift. Both start at zero rather than X, so that the read data flops capture a known value and an X
// that the chains should have set is not hidden among theirs. They are set to zero again once every chain
// holds its pattern, because in the first cycles of the load the chains still hold X and the memories then
// take X addresses and data (run top-20: 58 unknown bits from bank 7's read data).
module scan_memory_start;
    initial begin
        SRAM_1P_behavioral_bm_bist.dr_r = '0;
        foreach (SRAM_1P_behavioral_bm_bist.memory[word]) SRAM_1P_behavioral_bm_bist.memory[word] = '0;
        wait (scan_shift_tb.load_done);
        SRAM_1P_behavioral_bm_bist.dr_r = '0;
        foreach (SRAM_1P_behavioral_bm_bist.memory[word]) SRAM_1P_behavioral_bm_bist.memory[word] = '0;
    end
endmodule

bind SRAM_1P_behavioral_bm_bist scan_memory_start memory_start ();
`endif
