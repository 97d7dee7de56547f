# scan shift: every clock from the tester at 25 MHz, scan enable and test mode held high
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]
create_clock -name rd_clk -period 40.0 [get_ports rd_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan enable selects the scan data pin of every flop
set_case_analysis 1 [get_ports scan_en]

# drive, load and slew
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.6 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# scan chains: 0 to 5 on smp_clk, 6 on axi_clk, 7 on rd_clk
foreach {bits clock} {{0 1 2 3 4 5} smp_clk {6} axi_clk {7} rd_clk} {
    set tester [at_mean_arrival $clock]
    set inputs [get_ports [lmap bit $bits { string cat "scan_in\[$bit\]" }]]
    set outputs [get_ports [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
    set_input_delay {*}$tester -max 10.0 $inputs
    set_input_delay {*}$tester -min 0.0 $inputs
    set_output_delay {*}$tester -max 10.0 $outputs
    set_output_delay {*}$tester -min 0.0 $outputs
}

# functional ports keep their own budgets against the shift clocks
set smp_ports [at_mean_arrival smp_clk]
set_input_delay {*}$smp_ports -max 3.3 [get_ports {adc0_data[*] adc1_data[*]}]
set_input_delay {*}$smp_ports -min 0.0 [get_ports {adc0_data[*] adc1_data[*]}]
set rd_ports [at_mean_arrival rd_clk]
set rd_outputs [get_ports {rd_data[*] rd_valid rd_last}]
set_input_delay {*}$rd_ports -max 4.5 [get_ports rd_ready]
set_input_delay {*}$rd_ports -min 0.0 [get_ports rd_ready]
set_output_delay {*}$rd_ports -max 4.5 $rd_outputs
set_output_delay {*}$rd_ports -min 0.0 $rd_outputs
set axi_ports [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [concat [get_ports {s_axi_*} -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$axi_ports -max 7.5 $axi_inputs
set_input_delay {*}$axi_ports -min 0.0 $axi_inputs
set_output_delay {*}$axi_ports -max 7.5 $axi_outputs
set_output_delay {*}$axi_ports -min 0.0 $axi_outputs

# speed grade: the top is laid out at the long-life grade's 8.333 ns sample period, whose goals bind its area,
# and SMP_PERIOD_NS (a Tcl variable from sign-off's mode, or the environment) names the grade being timed,
# 8.333 or 7.5 ns
set smp_period 8.333
if {[info exists ::SMP_PERIOD_NS]} {
    set smp_period $::SMP_PERIOD_NS
} elseif {[info exists ::env(SMP_PERIOD_NS)]} {
    set smp_period $::env(SMP_PERIOD_NS)
}

# rd_clk and smp_clk share the tester while shifting, but their crossings in the readout fifo carry no scan
# data: every flop takes its scan input while scan_en is high, so the fifo's pointers and words are bounded to
# one sample period of the grade as in the functional modes, and their hold checks, which the trees' different
# insertion would fail, are dropped
set_max_delay $smp_period -from [get_clocks smp_clk] -to [get_clocks rd_clk] -ignore_clock_latency
set_max_delay $smp_period -from [get_clocks rd_clk] -to [get_clocks smp_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks rd_clk]
set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks smp_clk]

# The staging registers' outputs into the shadow copy carry no scan data either: the shadow flops take their scan
# inputs while scan_en is high, and in the functional modes they take the staging registers only at an apply, at
# whose edge no staging write lands (the functional constraints drop the same hold check). Their hold check is
# dropped here too, since it would ask again for the delay cells that the functional modes do without.
set staging_flops [get_cells {u_config_regs.u_chan_enable.* u_config_regs.u_slot_cfg.* u_config_regs.u_trig_cfg.*
    u_config_regs.u_trig_level.* u_config_regs.u_trig_holdoff.* u_config_regs.gen_chan*.u_cfg.*
    u_config_regs.gen_chan*.u_fcw.* u_config_regs.gen_chan*.u_banks.*}]
set shadow_flops [get_cells u_shadow_config.cfg_*]
set_false_path -hold -from [get_pins -of_objects $staging_flops -filter "name == CLK"] \
    -to [get_pins -of_objects $shadow_flops -filter "name == D"]

# reset ports reach every flop through the synchronizers' test bypass; the tester holds them released
# while shifting, so only a bound of half a shift cycle is kept and the hold check is dropped
set reset_ports [get_ports {smp_rst_n axi_rst_n rd_rst_n}]
set_max_delay 20.0 -from $reset_ports -ignore_clock_latency
set_false_path -hold -from $reset_ports
