source flow/burgas_ddc/settings.tcl
source flow/burgas_ddc/trunk_wires.tcl
source flow/burgas_ddc/channels.tcl
load_stage

# port budgets against the built tree; the first timing update warns of the partitions' tied chan_id pins,
# so it is made before the constraints are read again, which stop on any warning
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
read_top_constraints
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# A diode beside each input of the partitions. Sign-off's antenna check counts a partition pin's gate area
# from the top's first metal, where the router's counts it from Metal5 only (run top-14: u_chan2/adc1_data[2]
# at a ratio of 409.88 on Metal3). Diodes go just outside the partition's edge, where the rows are.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [$diode_master getHeight]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set outline [$inst getBBox]
    set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
        # shared tie nets are held whole against the repairs, but take their diode
        set net [$iterm getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $held
        if {[$pin yMin] > $middle} {
            set y [expr {[$outline yMax] + 3000}]
        } else {
            set y [expr {[$outline yMin] - 3000 - $diode_height}]
        }
        $diode setLocation [$pin xMin] $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
detailed_placement
puts "route: $diodes diodes beside the partitions' inputs"

# global routing, then repair on its wires
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-TopMetal2 0.1

hold_channels
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
# Slews are repaired a fifth inside the flow's own limit (0.52 ns, itself a tenth inside the specification's),
# as at the tree, since sign-off reads them about a tenth above the flow. A margin of 30% put some 2,400 buffers
# on the global routes, 36,000 um2 of cells (run top-56).
repair_design -slew_margin 20
hook repair
repair_timing -setup
repair_timing -hold -hold_margin 0.15 -setup_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed routing, with the router's antenna cure, then fill without decap cells
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64
set balance_before [balance_cells]
hook routed
keep_balance_cells $balance_before route

# The router narrows the clock trunks near the partitions' and memories' clock pins, so those trunks are drawn
# again at the trunk width and the whole die is checked. The database as the router left it is kept, so that a
# trunk the redraw cannot mend can be looked at.
write_db $::env(FLOW_OUT)/${design}_narrow.odb
mend_trunks route $reports/trunk_drc.rpt 3

check_antennas -report_file $reports/antenna.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_supplies
puts "route: [check_macros] macros placed"
save_stage

# timing on extracted wires at both corners, couplings included as sign-off extracts them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$design.spef
foreach corner $corners { read_spef -corner $corner $::env(FLOW_OUT)/$design.spef }
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
report_clock_latency > $reports/latency.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"

# limit misses, the enables' trees included, and what is left behind tie cells
set violations [regexp -all -line {VIOLATED} [read [open $reports/rules.rpt]]]
puts $summary "limit_violations $violations"
puts $summary "tie_followers [llength [tie_followers]]"
close $summary
puts [read [open $reports/summary.txt]]
