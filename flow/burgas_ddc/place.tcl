source flow/burgas_ddc/settings.tcl
load_stage 5_pins

set_routing_layers -signal Metal2-TopMetal2
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
source flow/burgas_ddc/stitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 6_place
