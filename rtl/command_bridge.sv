module command_bridge #(
    parameter int COMMANDS = 5,
    parameter int EVENTS = 6
) (
    input  logic                axi_clk,
    input  logic                axi_rst_n,
    input  logic                axi_run,
    input  logic                smp_clk,
    input  logic                smp_rst_n,
    input  logic [COMMANDS-1:0] command_write,
    output logic [COMMANDS-1:0] command_strobe,
    input  logic [EVENTS-1:0]   event_pulse,
    output logic [EVENTS-1:0]   event_hold
);

    logic                axi_toggle;
    logic [COMMANDS-1:0] command_pending;
    logic                toggle_seen;
    logic                axi_phase;
    logic [EVENTS-1:0]   event_offered;
    logic [EVENTS-1:0]   event_taken;

    // register side
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_toggle <= 1'b0;
            command_pending <= '0;
        end else begin
            axi_toggle <= !axi_toggle;
            command_pending <= command_write;
        end
    end

    // high in the sample cycle that ends on an axi_clk edge
    assign axi_phase = (toggle_seen == axi_toggle);

    // axi_run is the register side's synchronized reset level, which clears that side's flops just after an
    // axi_clk edge; the sample side takes it as data and ignores the register side from that edge on, so that a
    // clear landing late in a sample cycle reaches no sample flop
    logic [COMMANDS-1:0] command_taken;

    assign command_strobe = command_taken & {COMMANDS{axi_run}};

    // a command is taken in the first sample cycle of its axi_clk cycle, so the strobe is high for
    // exactly the second one and acts on the edge shared with axi_clk
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            toggle_seen <= 1'b0;
            command_taken <= '0;
        end else begin
            toggle_seen <= axi_toggle && axi_run;
            command_taken <= command_pending & {COMMANDS{!axi_phase && axi_run}};
        end
    end

    // an event is held until the register side has sampled it, and the toggle moves only on edges
    // at which that side runs, so events stay held through its reset and are posted after it
    assign event_taken = (axi_run && toggle_seen != axi_toggle) ? event_offered : '0;

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            event_offered <= '0;
            event_hold <= '0;
        end else begin
            event_offered <= event_hold;
            event_hold <= (event_hold & ~event_taken) | event_pulse;
        end
    end

endmodule
