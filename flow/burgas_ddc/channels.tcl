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

# Nets over a slew, load or fanout limit after the routed repair, which could not buffer their wires, routed
# again from the global route on. One such net went west along the partition row to another channel and back,
# 2.8 mm for 0.7 mm of distance, and kept 0.65 ns of slew through four rounds of repair (run top-39).
proc route_limit_misses {stage rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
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
