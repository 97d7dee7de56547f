kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.6

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "func_bol"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "func_bol"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["rd_clk"]
modes = ["func", "func_bol"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc*"]
modes = ["func", "func_bol"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["rd_*"]
modes = ["func", "func_bol"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func", "func_bol"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_capture_words_per_kcycle"
min = 500

[[goal]]
figure = "bench_readout_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_dropped_words"
max = 0

[[goal]]
figure = "die_area_um2"
max = 10437000
