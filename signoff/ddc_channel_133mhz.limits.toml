kind = "block"
kit = "ihp-sg13g2"
cells = 40000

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
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[[goal]]
figure = "die_area_um2"
max = 727500
