source flow/common/platform.tcl
source flow/common/checks.tcl
read_db $::env(FLOW_IN)

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $orfs_platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# global route
# Metal2 carries the cells' pin access and is kept the freest, which shortens
# detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing

# hold and slews on the global routes
# Hold repaired at the tree to 0.1 ns came out at +0.055 to +0.061 ns in sign-off at the input ports (runs
# chan-12 to chan-14), so it is repaired again on the routes' wires. A margin of 0.1 ns left chan_id[1] at
# +0.057 ns in sign-off (run chan-17), so the margin is 0.13 ns.
hook repair_design
repair_timing -hold -hold_margin 0.13 -setup_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp
detailed_placement

# fill before detailed routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64
set antennas [check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt]

# checks
check_placement -verbose
check_supplies

write_db $::env(FLOW_OUT)/ddc_channel.odb
write_def $::env(FLOW_OUT)/ddc_channel.def
write_verilog $::env(FLOW_OUT)/ddc_channel.v

# reports on extracted wires
extract_parasitics -ext_model_file $orfs_platform/IHP_rcx_patterns.rules
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow > $reports/worst.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -corner fast > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
puts $summary "antennas $antennas"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary "cells $cells"
puts $summary "area [format %.1f $area]"
close $summary
puts [read [open $reports/summary.txt]]
