# Half of Metal2 to Metal5 in the channels between the partitions is held back from global routing, so that data
# crossing the partition row takes TopMetal1 over the partitions and leaves the channels to the clock trees, whose
# wires keep to Metal4 and Metal5. With the channels full, gated branches of the staging and shadow registers went
# round by another channel, with up to 3.3 mm of wire for 0.8 mm of distance and 0.40 to 0.76 ns of slew (runs
# top-32 and top-38).
proc hold_channels {} {
    set partition_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} continue
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set partition_boxes [lsort -integer -index 0 $partition_boxes]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
        lassign [lindex $partition_boxes [expr {$index - 1}]] left_x0 y0 x0 y1
        set x1 [lindex $partition_boxes $index 0]
        set channel [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.5
        }
    }
}

# Both procedures below time the routed wires: the extraction reaches the timer only with -for_timing (or
# through a SPEF). Without it they had timed the placement's estimates, found 0 leaves and 0 nets over a limit
# at the start of the ECO stage, and left leaves of 1,397 and 1,668 um of wire in place (run release-10).

# Nets over a slew, load or fanout limit after the routed repair, which could not buffer their wires, routed
# again from the global route on. One such net went west along the partition row to another channel and back,
# 2.8 mm for 0.7 mm of distance, and kept 0.65 ns of slew through four rounds of repair (run top-39).
proc route_limit_misses {stage rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
        with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
        set nets {}
        foreach line [split $limits \n] {
            if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} continue
            set found [get_pins -quiet $pin]
            if {[llength $found] == 0} continue
            set net [get_nets -quiet -of_objects $found]
            if {[llength $net]} { lappend nets [get_full_name $net] }
        }
        set nets [lsort -unique $nets]
        puts "$stage: round $round, [llength $nets] nets over a limit: [join $nets {, }]"
        if {[llength $nets] == 0} return
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        detailed_route -droute_end_iter 64
    }
}

# Leaf buffers whose registers see more than the given clock slew at the slow corner are made one size larger;
# the ECO stage gives 0.16 ns, since sign-off read 0.253 ns at the slow corner and 189 ps at the typical one
# where the flow read 0.229 ns (run release-10).
# Sign-off holds register clock pins to 150 ps at the typical corner, and three pins of the crossbar's read return
# registers read 162 ps there behind a leaf buffer whose own slow-corner figure was 0.198 ns (run release-6).
# A leaf buffer that stands over 40 um from the middle of its registers moves there too: a leaf of three address
# registers under a bank kept 222 ps at the typical corner with its buffer 208 um away (run top-45), except the
# clock tree stage's leaves for far registers, which stand at their registers already. Every other
# cell is locked while the placer finds these cells a place, and the nets on both sides of each are routed again;
# the trunks into them are drawn again and checked as after routing.
proc strengthen_clock_leaves {stage limit report} {
    set block [ord::get_db_block]
    set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    set leaves {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} continue
        if {[get_property $pin slew_max_rise] <= $limit && [get_property $pin slew_max_fall] <= $limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]} { dict set leaves [get_full_name $cell] [get_property $cell ref_name] }
    }
    puts "$stage: [dict size $leaves] clock leaf buffers above $limit ns of slew at their registers"
    if {[dict size $leaves] == 0} return
    set nets {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    dict for {name master} $leaves {
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        set size [expr {[dict exists $larger $master] ? [dict get $larger $master] : $master}]
        $inst swapMaster [[ord::get_db] findMaster $size]
        set xs {}
        set ys {}
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load getInst] eq $inst} continue
            set box [[$load getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set box [$inst getBBox]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set away [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2, $y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$away > 40 * [$block getDefUnits] && ![string match far_leaf_* $name]} {
            $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
            puts [format "$stage: $name moved %.0f um to the middle of its registers" [expr {$away / [$block getDefUnits]}]]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
        }
        puts "$stage: $name from $master to $size"
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64
    mend_trunks $stage $report 3
}
