source flow/burgas_ddc/settings.tcl
source flow/burgas_ddc/trunk_wires.tcl
source flow/burgas_ddc/channels.tcl
load_stage
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# port budgets against the built tree, as in routing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
read_top_constraints

# limits and timing on the routed wires, every net extracted with its couplings as sign-off reads it
# The routing stage's own repair prices only the nets near a limit or the worst slack and left slews up to
# 0.68 ns on the others (run top-19), so this round extracts all of them before it repairs and routes again.
remove_fillers
set balance_before [balance_cells]

# The memories' read data pins held to 57 fF on the flow's extraction, since sign-off scales the extracted
# capacitance by 1.12 at the slow corner against its 64 fF, where the directory's A_DOUT[45] read 66.5 fF
# (run release-6).
set_max_capacitance 0.057 [get_pins -of_objects [get_cells -filter "is_memory == true" *] -filter "direction == output"]
# Leaf buffers and the nets over a limit change before the routed repair, which then times the clock routes
# that are handed off: changed after it, they took hold from +0.145 ns to +0.042 ns and +0.024 ns in the flow
# (runs top-48 and top-49, the first at +0.002 ns in sign-off).
hold_channels
strengthen_clock_leaves eco 0.16 $reports/trunk_drc.rpt
route_limit_misses eco 2
hook eco
# The routed repair can take clock trunks round the partition row: two crossed it in 3.4 mm of wire to 1.03 ns of
# slew (run top-51). Nets that it leaves over a limit are routed again, and the repair runs once more on them.
route_limit_misses eco 2
hook eco
# a trunk over a limit is routed again like any net, which can narrow it (run top-43)
mend_trunks eco $reports/trunk_drc.rpt 3
keep_balance_cells $balance_before eco
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_supplies
check_antennas -report_file $reports/antenna.rpt
puts "eco: [check_macros] macros placed"
save_stage

# timing and limits of the repaired top
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$design.spef
foreach corner $corners { read_spef -corner $corner $::env(FLOW_OUT)/$design.spef }
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
puts $summary "limit_violations [regexp -all -line {VIOLATED} [read [open $reports/rules.rpt]]]"
# the worst clock slew at a register, which sign-off holds to 150 ps at the typical corner (about 0.19 ns at
# the slow corner in sign-off, and a tenth less on the flow's extraction)
set clock_slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts $summary "register_clock_slew [format %.3f $clock_slew]"
close $summary
puts [read [open $reports/summary.txt]]

# the repair's routing must leave every trunk at double width
check_trunks eco
