source flow/common/platform.tcl
source flow/common/checks.tcl
read_db $::env(FLOW_IN)

read_constraints $::env(FLOW_SDC)
source $orfs_platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# clock tree
# Leaves take at most 8 sinks, the kit's fanout limit, and skew is bounded so that
# the registers at the ports stay near the mean arrival that the budgets count from.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15

# clock entry
# The tree's root stands near the middle of the partition, about 680 um from the clock pin. A buffer at the pin
# drives that wire, so that the top's clock gate sees one cell input, as the timing view gives it. Without it
# the gate drove the whole wire, which the view leaves out of the pin's load (runs top-22 and chan-3).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set entry_box [[$block findBTerm smp_clk] getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 4.0}]
set entry [insert_buffer -net smp_clk -buffer_cell sg13g2_buf_8 -location [list $entry_x $entry_y] \
    -buffer_name clock_entry -net_name clock_entry]
set_dont_touch $entry
puts "cts: clock entry buffer [get_full_name $entry] at $entry_x $entry_y"

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# repair
estimate_parasitics -placement
repair_timing -setup
# At 0.05 ns the routed partition of the faster grade kept +0.045 ns of hold in sign-off at its input ports
# (run chan-10), below release 1.3's +0.060 ns, and at 0.08 ns it kept +0.061 and +0.058 ns (runs chan-12 and
# chan-13), so the margin is wider.
repair_timing -hold -hold_margin 0.1
hook repair_design
detailed_placement
check_placement -verbose

# checks
estimate_parasitics -placement
check_constraints
check_supplies

# reports
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow > $reports/worst.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 -corner slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -corner fast > $reports/hold.rpt
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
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

write_db $::env(FLOW_OUT)/ddc_channel.odb
write_def $::env(FLOW_OUT)/ddc_channel.def
