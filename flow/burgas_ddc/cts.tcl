source flow/burgas_ddc/settings.tcl
load_stage
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# the tree: fanout of eight at every level, IHP's limit, and a buffer every 800 um at most, since a buffer
# of eight drove 2.6 mm of trunk to 0.41 ns against the clock slew limit of 0.35 ns (run top-10)
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2}
# The builder's skew limit is set below the 0.7 ns target because the partitions' flops add their own spread
# behind each clock entry: without it the tree left 0.717 ns between registers measured flat (run top-20).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -distance_between_buffers 800 -apply_ndr none -max_skew 0.45

# axi_clk balanced to smp_clk
# axi_clk is divided from smp_clk outside the block, and its tree is small and close to the south edge, so it
# reached its registers about 0.3 ns (fast) earlier than smp_clk reached the registers that they exchange data
# with. Hold repair then padded every crossing by that much as well as the phase window (1,367 delay cells of
# 317 ns at the fast corner, run top-22). Buffers at the axi_clk pin delay its whole tree until the two clocks
# meet on average at the registers of the crossings. Port budgets count from the built tree from here on.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

balance_axi_clk cts
source flow/burgas_ddc/restitch.tcl

# every clock net above the registers is a trunk: from the root to the gates, to each partition's clock
# entry and along the bank rows; trunks keep to Metal4 and Metal5 at double width. The rule keeps the layers'
# own spacing: with double spacing as well the router narrowed some 60 trunk pieces to fit (run top-8).
set trunks {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunks [$net getName]
    }
}
hook trunks
puts "cts: [llength $trunks] trunk nets on Metal4 and Metal5 at double width"

estimate_parasitics -placement
report_clock_skew > $reports/skew_before_repair.rpt
report_clock_latency > $reports/latency_before_repair.rpt

# repair at both corners, hold with a margin: the kit's memories took a tenth of a nanosecond more
# from sign-off's extraction than from the flow's
repair_design -slew_margin 20 -max_wire_length $long_wire
hook repair
repair_timing -setup

# hold of the crossings at their launching registers
# Paths from axi_clk still need hold delay for the phase window. At the output of the launching register it
# delays only paths from that register, crossings and the read-back with a whole axi_clk period; at the
# capturing register's input it would delay smp_clk's own paths as well (run top-21's flat miss).
set launch_slack [dict create]
foreach path [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks smp_clk] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint -slack_max 0.15] {
    set start_pin [get_full_name [get_property $path startpoint]]
    if {[string first / $start_pin] < 0} continue
    set start [get_full_name [get_cells -of_objects [get_pins $start_pin]]]
    if {[llength [get_pins -quiet $start/Q]] == 0} continue
    set slack [get_property $path slack]
    if {![dict exists $launch_slack $start] || $slack < [dict get $launch_slack $start]} {
        dict set launch_slack $start $slack
    }
}
set launch_delays 0
dict for {start slack} $launch_slack {
    set need [expr {0.15 - $slack}]
    set cell [expr {$need > 0.25 ? "sg13g2_dlygate4sd3_1" : $need > 0.12 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $start/Q]]] -buffer_cell $cell \
        -buffer_name launch_hold -net_name launch_hold
    incr launch_delays
}
puts "cts: $launch_delays delay cells at the outputs of launching axi_clk registers"
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose

# checks
estimate_parasitics -placement
global_connect
check_supplies
puts "cts: [check_macros] macros placed"

# reports
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
close $summary
puts [read [open $reports/summary.txt]]
save_stage
