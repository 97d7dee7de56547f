source flow/burgas_ddc/settings.tcl
source flow/common/fanout_trees.tcl
load_stage
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# A buffer at every switching port, then global placement and the scan chains by location. The placement's own
# repair is left out: made on the spread of its early iterations it kept about 26,000 buffers on release 1.2's
# top (396,500 um2 at its first pass), of which repair after placement would have needed a fraction.
buffer_ports -inputs -outputs
set_routing_layers -signal Metal2-TopMetal2
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0
source flow/burgas_ddc/stitch.tcl

# Each gated clock branch on one side of the partition row. A clock wire keeps to Metal4 and Metal5 and crosses
# the row only through the 40 um channels, which data crossing the row fills too. Placement pulled a few
# staging registers up beside the shadow copy, and their gated branches then crossed the row with 3.3 mm of wire
# for 0.8 mm of distance, 0.40 ns of slew against 0.35 (run top-32). Holding all of axi_clk's registers, or only
# the staging registers, below the row by a region moved the placement as a whole, and global routing then
# overflowed in the channels (runs top-33 and top-34). The few registers of a branch on the other side of the
# row from most of it are therefore moved across to the rest, and only data crosses.
set moved [one_side_branches]
detailed_placement
puts "place: $moved registers moved across the partition row to the rest of their gated branch"

# Constant nets lose the buffers that synthesis put behind their tie cells, and the repair gives each load a
# tie of its own. Timing sees no slew on a constant net, so a tree behind a tie would never be repaired.
set followers [tie_followers]
while {[llength $followers]} {
    puts "place: [llength $followers] buffers behind tie cells removed"
    remove_buffers $followers
    set left [tie_followers]
    if {[lsort $left] eq [lsort $followers]} {
        puts "place: buffers behind tie cells kept, since they feed ports: $left"
        break
    }
    set followers $left
}

# the resets and the scan enable as trees of nearby groups of eight, the kit's fanout limit, in place of the
# chains that repair strings along the die (49 buffers from the sample reset's synchronizer to a crossbar
# register on release 1.2, its least setup slack)
foreach net [fanout_tree_nets] {
    build_fanout_tree $net 8 [regsub -all {[^A-Za-z0-9]} $net _]
}
delay_reset_tree u_reset_control.u_axi_rst_sync.synced* 2

# The trees' buffers keep their size and their loads through every repair, which may still add buffers on
# their wires. Left free, the tree stage's setup repair removed and rebuffered them, and the sample reset reached
# the shadow registers through about 40 buffers with level buffers of the tree in series: +0.019 ns of recovery
# in sign-off (run release-10), and -0.123 ns after routing and 806,810 um2 of cells on run top-56.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_tree_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement

# electrical repair, long wires cut, then timing repair on what the placement left
estimate_parasitics -placement
repair_design -max_wire_length $long_wire
share_ties 8

# port buffers kept through timing repair, which took rd_ready's out on run top-11; the scan outputs' buffers,
# placed at the chains' ends, stay free
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [string match scan_out* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_cells $port_buffers]
report_worst_slack -max > $reports/before_repair.rpt
report_tns >> $reports/before_repair.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/before_repair.rpt
hook repair
repair_timing -setup
detailed_placement
check_placement -verbose

# checks
estimate_parasitics -placement
with_output_to_variable log {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -clock_gating
}
puts -nonewline $log
if {[string trim $log] ne ""} { error "the constraints leave paths untimed" }

# every endpoint is timed, the reset synchronizers' first flops too, since each reset pin is an input on its
# own clock; only the enables, held by case analysis, may lack an input delay
with_output_to_variable log { check_setup -verbose -unconstrained_endpoints }
puts -nonewline $log
if {[string trim $log] ne ""} { error "the constraints leave endpoints untimed" }
with_output_to_variable log { check_setup -verbose -no_input_delay }
puts -nonewline $log
set undelayed [lsearch -all -inline -not -regexp [split [string trim $log] "\n"] {^Warning:}]
foreach port $undelayed {
    if {[string trim $port] ni {test_mode scan_en}} { error "input [string trim $port] has no delay" }
}
global_connect
check_supplies
puts "place: [check_macros] macros placed"

# reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
report_design_area > $reports/area.rpt
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "cells $cells"
puts $summary "area [format %.1f $area]"
close $summary
puts [read [open $reports/summary.txt]]
save_stage
