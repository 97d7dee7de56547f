# func by default, func_bol drops the aging derate
set mode func
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# speed grade: the top is laid out at the long-life grade's 8.333 ns sample period, whose goals bind its area,
# and SMP_PERIOD_NS (a Tcl variable from sign-off's mode, or the environment) names the grade being timed,
# 8.333 or 7.5 ns
set smp_period 8.333
if {[info exists ::SMP_PERIOD_NS]} {
    set smp_period $::SMP_PERIOD_NS
} elseif {[info exists ::env(SMP_PERIOD_NS)]} {
    set smp_period $::env(SMP_PERIOD_NS)
}

# clocks: axi_clk is smp_clk divided by two
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
create_clock -name axi_clk -period [expr {2 * $smp_period}] [get_ports axi_clk]
create_clock -name rd_clk -period 10.0 [get_ports rd_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# axi_clk is smp_clk divided by two outside the block with rising edges aligned, so the two are timed together;
# rd_clk has no phase relation to either (crossings below)

# phase window between the axi_clk and smp_clk pins
# axi_clk may arrive up to 0.3 ns early or late against the matching smp_clk edge. The window is added to the
# uncertainty of every path between the two clocks in both directions, for setup and for hold, so each crossing
# keeps its margin at either end of the window. Paths inside one clock are unaffected.
set phase_window 0.3
foreach {from to} {smp_clk axi_clk axi_clk smp_clk} {
    set_clock_uncertainty -setup [expr {0.25 + $phase_window}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {0.05 + $phase_window}] -from [get_clocks $from] -to [get_clocks $to]
}

# functional mode: scan and test bypasses off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive, load and slew
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.6 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# end of life: the 6% aging margin is added to the late variation on cell delays
if {$mode ne "func_bol"} {
    set_timing_derate -late -cell_delay 1.11
}

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# adc interface, west edge
set smp_ports [at_mean_arrival smp_clk]
set adc_inputs [get_ports {adc0_data[*] adc1_data[*]}]
set_input_delay {*}$smp_ports -max 3.3 $adc_inputs
set_input_delay {*}$smp_ports -min 0.0 $adc_inputs

# readout stream, east edge
set rd_ports [at_mean_arrival rd_clk]
set_input_delay {*}$rd_ports -max 4.5 [get_ports rd_ready]
set_input_delay {*}$rd_ports -min 0.0 [get_ports rd_ready]
set rd_outputs [get_ports {rd_data[*] rd_valid rd_last}]
set_output_delay {*}$rd_ports -max 4.5 $rd_outputs
set_output_delay {*}$rd_ports -min 0.0 $rd_outputs

# axi4-lite and interrupt, south edge
set axi_ports [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [concat [get_ports {s_axi_*} -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi_ports -max 7.5 $axi_inputs
set_input_delay {*}$axi_ports -min 0.0 $axi_inputs
set_output_delay {*}$axi_ports -max 7.5 $axi_outputs
set_output_delay {*}$axi_ports -min 0.0 $axi_outputs

# scan ports in functional mode
# The kit's scan flops check setup on their scan data pins whatever scan enable holds, so each chain's ends
# keep a budget against its own clock: chains 0 to 5 on smp_clk, 6 on axi_clk, 7 on rd_clk.
foreach {bits clock} {{0 1 2 3 4 5} smp_clk {6} axi_clk {7} rd_clk} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports [lmap bit $bits { string cat "scan_in\[$bit\]" }]]
    set outputs [get_ports [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
    set_input_delay {*}$outside -max 3.3 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max 3.3 $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# reset ports, released on their own clocks
# Each pin is asserted at any time, but its release is a synchronous input on its own domain's clock, with the
# budget of its edge: smp_rst_n on smp_clk from the west edge, axi_rst_n on axi_clk from the south edge and
# rd_rst_n on rd_clk from the east edge. Setup and hold are checked into the first flop of the domain's reset
# synchronizer, which the release reaches alone while test_mode is 0, so that a release launched by a flop of
# the chip on that clock is taken at a known edge. A release from another clock is still taken, at most one
# edge later. In scan shift the pins reach every flop through the synchronizers' bypass, and the shift
# constraints keep their own bound for that.
set_input_delay {*}$smp_ports -max 3.3 [get_ports smp_rst_n]
set_input_delay {*}$smp_ports -min 0.0 [get_ports smp_rst_n]
set_input_delay {*}$axi_ports -max 7.5 [get_ports axi_rst_n]
set_input_delay {*}$axi_ports -min 0.0 [get_ports axi_rst_n]
set_input_delay {*}$rd_ports -max 4.5 [get_ports rd_rst_n]
set_input_delay {*}$rd_ports -min 0.0 [get_ports rd_rst_n]

# rd_clk has no phase relation to smp_clk. The only paths between them are the readout fifo's Gray pointers
# into two-flop synchronizers, the fifo entries read on rd_clk once the synchronized write pointer shows them
# written, the readout reset into the sample domain's reset synchronizer, and the fifo's reset request and its
# answer, each into a two-flop synchronizer. Each is bounded to one sample period of the grade, which keeps the
# skew between Gray bits under one write cycle, and its hold check is dropped.
set_max_delay $smp_period -from [get_clocks smp_clk] -to [get_clocks rd_clk] -ignore_clock_latency
set_max_delay $smp_period -from [get_clocks rd_clk] -to [get_clocks smp_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks rd_clk]
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks smp_clk]

# staging registers that an apply copies, and the shadow copy
set staging_flops [get_cells {u_config_regs.u_chan_enable.* u_config_regs.u_slot_cfg.* u_config_regs.u_trig_cfg.*
    u_config_regs.u_trig_level.* u_config_regs.u_trig_holdoff.* u_config_regs.gen_chan*.u_cfg.*
    u_config_regs.gen_chan*.u_fcw.* u_config_regs.gen_chan*.u_banks.*}]
set shadow_flops [get_cells u_shadow_config.cfg_*]

# the hold check from these staging flops into the shadow flops is dropped, because the shadow flops take them
# only at an apply's action edge and no staging write lands at that edge (formal proof of the apply and the
# staging writes, make proof-apply). Setup stays. The command strobe, toggle and refusal verdict flops sample
# their crossings at every edge and keep their hold checks. The clear of the staging flops by axi_rst_n starts at
# the reset synchronizer, so this exception leaves it out, and the apply race report times it.
set_false_path -hold -from [get_pins -of_objects $staging_flops -filter "name == CLK"] \
    -to [get_pins -of_objects $shadow_flops -filter "name == D"]
