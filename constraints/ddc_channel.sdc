source /opt/signoff/sdc.tcl

# speed grade: the layout is built at the faster grade's 7.5 ns sample period, and SMP_PERIOD_NS (a Tcl
# variable from sign-off's mode, or the environment) names the grade being timed, 7.5 or 8.333 ns
set smp_period 7.5
if {[info exists ::SMP_PERIOD_NS]} {
    set smp_period $::SMP_PERIOD_NS
} elseif {[info exists ::env(SMP_PERIOD_NS)]} {
    set smp_period $::env(SMP_PERIOD_NS)
}

# sample clock
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
set_clock_uncertainty -setup 0.25 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# scan held off in functional modes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# design rules
set_max_transition 0.6 [current_design]
set_max_transition -clock_path 0.35 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets
# Every data port meets a flop at the pin, so the top is given all of each cycle but
# 2.3 ns for the wires between its registers and this partition (6.033 ns at 8.333 ns,
# 5.2 ns at 7.5 ns). The reset gets 1.0 ns less because it spreads over every flop of
# the partition. The partition's own share stays the same at both grades, which keeps
# room for hold delay on the port paths.
set top_share [format %.3f [expr {$smp_period - 2.3}]]
set reset_share [format %.3f [expr {$smp_period - 3.3}]]
set outside [at_mean_arrival smp_clk]
set data_inputs [get_ports {adc0_data* adc1_data* trig_valid trig_pos chan_id* cfg_*}]
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_input_delay {*}$outside -max $reset_share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_output_delay {*}$outside -max $top_share [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# scan ports in functional mode
# The kit's scan flops check setup on their scan data pins whatever scan enable
# holds, so the chains' ends keep the data budget here too.
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
