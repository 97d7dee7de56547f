include = "signoff/ddc_channel_133mhz.limits.toml"
design = "designs/ddc_channel_133mhz.json"

[files]
synth = "build/ddc_channel/synth/ddc_channel.v"
def = "build/ddc_channel/route/ddc_channel.def"
gds = "build/ddc_channel/final/ddc_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddc_channel.sdc", "constraints/ddc_channel_aging.sdc"]
vars = { SMP_PERIOD_NS = "7.5" }

[[mode]]
name = "func_bol"
sdc = ["constraints/ddc_channel.sdc"]
vars = { SMP_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/ddc_channel_shift.sdc"]
vars = { SMP_PERIOD_NS = "7.5" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no clock gate or reset synchronizer to bypass, and the port stays in its fixed port list"

# the top's share of each 7.5 ns cycle: all but the partition's 2.3 ns, as at the long-life grade
[[timing.port]]
name = ["adc*", "trig_*", "chan_id*", "cfg_*", "scan_in*"]
modes = ["func", "func_bol"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "func_bol"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["func", "func_bol"]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["scan_in*", "rst_n", "adc*", "trig_*", "chan_id*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "out_*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

