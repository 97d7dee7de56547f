source /opt/signoff/sdc.tcl

# shift clock
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.25 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# scan shift with the chains enabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The kit's scan flops check setup on their data pins whatever scan enable holds,
# so the functional ports keep a budget in shift too.
set outside [at_mean_arrival smp_clk]
set shift_inputs [get_ports {scan_in* rst_n adc0_data* adc1_data* trig_* chan_id* cfg_*}]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out* out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out* out_*}]
