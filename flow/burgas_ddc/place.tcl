source flow/burgas_ddc/settings.tcl
load_stage 5_pins
set reports $build/reports
file mkdir $reports

set_routing_layers -signal Metal2-TopMetal2
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
source flow/burgas_ddc/stitch.tcl

# electrical repair, then timing repair on what the placement left
estimate_parasitics -placement
repair_design
report_worst_slack -max > $reports/place_before_repair.rpt
report_tns >> $reports/place_before_repair.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} >> $reports/place_before_repair.rpt
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_rules.rpt
report_design_area
save_stage 6_place
