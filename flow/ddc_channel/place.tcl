source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/fanout_trees.tcl
read_db $::env(FLOW_IN)

read_constraints $::env(FLOW_SDC)
source $orfs_platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# port buffers
# Every switching port gets a buffer of its own, so that the top sees one known
# load and drive at each pin. Ports under case analysis are left to repair.
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -density 0.68

# scan chains
set lengths [stitch_scan_chains 4 scan_in scan_out 20.0]
puts "scan: chains of [join $lengths {, }] flops"

# reset tree
# rst_n reaches about 1,900 registers. Left to repair, it became chains of rebuffered buffers, 2.1 ns from the
# port buffer to the combs' registers, and recovery set the partition's figure (+0.594 ns in sign-off, run
# release-10, against +0.982 ns at release 1.3). A tree of at most 8 loads per buffer, built from the loads up,
# keeps every register within a few levels of the port buffer.
set rst_port [[ord::get_db_block] findBTerm rst_n]
set rst_buffer {}
foreach iterm [[$rst_port getNet] getITerms] {
    if {[$iterm isInputSignal]} { set rst_buffer [$iterm getInst] }
}
if {$rst_buffer eq {} || ![is_buffer $rst_buffer]} { error "reset tree: rst_n has no port buffer" }
build_fanout_tree [[[$rst_buffer findITerm X] getNet] getName] 8 rst_n {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
detailed_placement
global_connect

# repair and legalize
estimate_parasitics -placement
# Sign-off's extraction reads slews about a tenth above the flow's, so slews are repaired with a margin of 30%,
# as at the top, the scan enable's net included (the hook). Nine scan enable pins of the half-band FIR read 0.66 ns against the 0.6 ns limit (runs chan-12
# to chan-14), behind an inverter of size 1 that setup repair had put on the scan enable.
hook repair_design
repair_timing -setup
# setup repair rebuffers the scan enable with small inverters, which only a second pass sizes
hook repair_design
detailed_placement
check_placement -verbose

# checks
estimate_parasitics -placement
check_constraints
check_supplies
check_macros

# reports
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/worst.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
report_design_area > $reports/area.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
puts $summary "area [format %.1f $area]"
close $summary
puts [read [open $reports/summary.txt]]

write_db $::env(FLOW_OUT)/ddc_channel.odb
write_def $::env(FLOW_OUT)/ddc_channel.def
write_verilog $::env(FLOW_OUT)/ddc_channel.v
