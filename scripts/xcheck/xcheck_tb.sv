`timescale 1ns/1ps

module xcheck_tb;

    localparam real SMP_PERIOD = 8.333;
    localparam real RD_PERIOD = 10.0;
    localparam int RESET_CYCLES = 12;
    localparam int SETTLE_CYCLES = 8;
    localparam int RUN_CYCLES = 400;

    logic smp_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rd_clk = 1'b0;
    logic smp_rst_n = 1'bx;
    logic axi_rst_n = 1'bx;
    logic rd_rst_n = 1'bx;

    wire [63:0] rd_data;
    wire rd_valid;
    wire rd_last;
    wire s_axi_awready;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    wire irq;
    wire [7:0] scan_out;

    // idle inputs, functional mode
    burgas_ddc dut (
        .smp_clk       (smp_clk),
        .smp_rst_n     (smp_rst_n),
        .adc0_data     (16'd0),
        .adc1_data     (16'd0),
        .rd_clk        (rd_clk),
        .rd_rst_n      (rd_rst_n),
        .rd_data       (rd_data),
        .rd_valid      (rd_valid),
        .rd_last       (rd_last),
        .rd_ready      (1'b1),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .irq           (irq),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // axi_clk is smp_clk divided by 2 with rising edges aligned; rd_clk is unrelated
    always #(SMP_PERIOD / 2) smp_clk = !smp_clk;
    always @(posedge smp_clk) axi_clk <= !axi_clk;
    initial begin
        #(3.1);
        forever #(RD_PERIOD / 2) rd_clk = !rd_clk;
    end

    localparam int CONTROLS = 11;
    string names [CONTROLS] = '{"rd_valid", "rd_last", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
                                "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "irq", "scan_out"};

    function automatic logic [7:0] control(int index);
        case (index)
            0: return {7'd0, rd_valid};
            1: return {7'd0, rd_last};
            2: return {7'd0, s_axi_awready};
            3: return {7'd0, s_axi_wready};
            4: return {7'd0, s_axi_bvalid};
            5: return {6'd0, s_axi_bresp};
            6: return {7'd0, s_axi_arready};
            7: return {7'd0, s_axi_rvalid};
            8: return {6'd0, s_axi_rresp};
            9: return {7'd0, irq};
            default: return scan_out;
        endcase
    endfunction

    bit checking = 1'b0;
    int samples = 0;
    int unknown [CONTROLS];
    realtime first_unknown [CONTROLS];

    // every control output is read on each falling clock edge once reset has acted
    always @(negedge smp_clk or negedge axi_clk or negedge rd_clk) begin
        if (checking) begin
            samples++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(control(index))) begin
                    if (unknown[index] == 0) first_unknown[index] = $realtime;
                    unknown[index]++;
                end
            end
        end
    end

    initial begin
        int errors;
        int early_unknown;
        repeat (3) @(posedge smp_clk);
        early_unknown = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if ($isunknown(control(index))) early_unknown++;
            else $display("%s is known before reset", names[index]);
        end
        smp_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        rd_rst_n = 1'b0;
        repeat (SETTLE_CYCLES) @(posedge smp_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge smp_clk);
        #1;
        smp_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        rd_rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge smp_clk);
        #1;

        errors = 0;
        $display("%14s %8s %12s", "output", "unknown", "first (ns)");
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown[index] == 0) begin
                $display("%14s %8d %12s", names[index], 0, "-");
            end else begin
                $display("%14s %8d %12.3f", names[index], unknown[index], first_unknown[index]);
                errors++;
            end
        end
        $display("data outputs at the end: rd_data %s, s_axi_rdata %s", $isunknown(rd_data) ? "unknown" : "known",
                 $isunknown(s_axi_rdata) ? "unknown" : "known");
        $display("control outputs unknown before reset: %0d of %0d", early_unknown, CONTROLS);
        $display("FIGURE xcheck_samples %0d", samples);
        if (samples < RUN_CYCLES) $error("XCHECK FAIL: only %0d samples", samples);
        else if (errors != 0) $error("XCHECK FAIL: %0d control outputs unknown after reset", errors);
        else $display("XCHECK PASS");
        $finish;
    end

endmodule
