include = "signoff/burgas_ddc_133mhz.limits.toml"
design = "build/burgas_ddc/eco3_src/burgas_ddc_133mhz.json"
related_clocks = [["smp_clk", "axi_clk"]]

# a die of over 10 mm2 and 50,000 cells: every tool gets three times its usual time
patience = 3

[vars]
build = "build/burgas_ddc"
partition = "build/ddc_channel/views"

[files]
synth = "$build/eco3_synth/burgas_ddc.v"
def = "$build/eco3/burgas_ddc.def"
gds = "$build/eco3_final/burgas_ddc.gds"

# Release 2.1's routed top with the change of eco/eco3: a read issued in the action cycle of a stop loses its last
# flag. Five new cells (three gates, a buffer and a delay cell) drive the crossbar's read tag register from the stop
# commands and the mapping error, in the place of filler cells near their registers, and only the nets that they
# touch are routed again. Every other cell, the clock tree, the pins and the outline stay as they were.
[frozen]
start = "$build/eco/burgas_ddc.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a functional change on the signed-off database of release 2.1"

# main rules only, as sign-off runs them at a release of over 10,000 cells. The extra rules would take over an
# hour on this 10 mm2 die.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/burgas_ddc.sdc"]
vars = { SMP_PERIOD_NS = "7.5" }

[[mode]]
name = "func_bol"
sdc = ["constraints/burgas_ddc.sdc"]
vars = { SMP_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/burgas_ddc_shift.sdc"]
vars = { SMP_PERIOD_NS = "7.5" }

# the scan ports keep a budget in the functional modes, where scan flops still check their scan data pins,
# and the functional ports keep theirs while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["func", "func_bol"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["adc*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["rd_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# each reset pin's release against its own clock, with the budget of its edge; rd_rst_n takes the readout
# ports' budget from the locked rd_* entry, and every reset pin the locked driver and load
[[timing.port]]
name = ["smp_rst_n"]
modes = ["func", "func_bol"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["axi_rst_n"]
modes = ["func", "func_bol"]
input_ns = [0.0, 7.5]

[[timing.macro_pin]]
name = ["u_seg_store.g_bank[*].u_bank.u_macro/A_DOUT*", "u_seg_store.u_dir.u_ram.u_macro/A_DOUT*"]
reason = "the kit's memory views give the read data pins a load limit of 6.4e-14 in picofarads, which no wire meets; it is meant as 64 fF"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ddc_channel"
report = "build/signoff/ddc_channel_133mhz/report.json"
lef = "$partition/ddc_channel.lef"
lib = { slow = "$partition/ddc_channel_slow.lib", typical = "$partition/ddc_channel_typ.lib", fast = "$partition/ddc_channel_fast.lib" }
gds = "build/ddc_channel/final/ddc_channel.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
stage = "layout"
reason = "the top's own flops become scan flops after the floorplan and chains 4 to 7 are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n", "axi_rst_n", "rd_rst_n"]
modes = ["func", "func_bol"]
reason = "outside pins, asserted at any time and released on their own clocks, each into the reset synchronizer of its own domain alone; the release is timed for setup and hold against that clock, and a release from another clock is taken one edge later at most"

[[crossing]]
scheme = "synchroniser"
from = ["u_seg_store.u_fifo.write_gray", "u_seg_store.u_fifo.read_gray"]
reason = "Gray pointers of the readout fifo"

[[crossing]]
scheme = "reset"
from = ["u_seg_store.u_rd_reset.synced"]
modes = ["func", "func_bol"]
reason = "the readout domain's synchronized reset enters the sample domain through a second reset synchronizer there, which starts the fifo's reset sequence"

[[crossing]]
scheme = "synchroniser"
from = ["u_seg_store.hold_request", "u_seg_store.u_hold_sync.q"]
reason = "the fifo's reset sequence: the sample side's request to hold and clear the read side, and the read side's answer, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_seg_store.u_fifo.g_entry[*].entry_q"]
to = ["u_seg_store.u_fifo.rd_data", "u_seg_store.u_fifo.rd_last"]
reason = "fifo words, read on rd_clk only once the synchronized write pointer shows them written"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every write and read response is OKAY, as the register map gives it"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are word aligned, so the byte offset within a word selects nothing"

# the edges at which each domain enters and leaves reset after its pin changes on an edge of its own clock, the
# timestamp origin, and the readout domain's window
[[extra_bench]]
top = "burgas_ddc_reset_tb"
files = ["tb/burgas_ddc_reset_tb.sv"]
plusargs = ["+test=smp_edges", "+test=axi_edges", "+test=rd_window", "+test=timestamp_origin"]

# the trigger's rearm and mode rules, the directory's close order, the readout's first word, and a readout
# stopped in each cycle round its last read
[[extra_bench]]
top = "burgas_ddc_rules_tb"
files = ["build/burgas_ddc/eco3_src/tb/burgas_ddc_rules_tb.sv"]
plusargs = ["+test=rearm_idle", "+test=rearm_apply", "+test=mode_change", "+test=close_order", "+test=readout_latency",
            "+test=stop_last_abort", "+test=stop_last_discard"]

# the layout is the long-life grade's, so its cell area is held to the same goal; the long-life configuration
# alone holds the power goal, since power at the faster grade's period is higher by the clock rate
[[goal]]
figure = "cell_area_um2"
max = 800000

# five cells added, nothing removed, resized or moved
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
