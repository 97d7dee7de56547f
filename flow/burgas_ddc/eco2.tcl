source flow/burgas_ddc/settings.tcl
set sdc_files [list $::env(FLOW_SDC)]
load_stage
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# release 1.1's top under the constraints that time each reset pin's release on its own clock, on the wires
# that its ECO stage extracted
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
read_top_constraints
foreach corner $corners { read_spef -corner $corner $::env(FLOW_SPEF) }

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reset_pins {smp_rst_n axi_rst_n rd_rst_n}
set hold_margin 0.1

proc corner_slack {pin kind corner} {
    set worst 1e9
    foreach path [find_timing_paths -from [get_ports $pin] -path_delay $kind -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc reset_slack {pin kind} { tcl::mathfunc::min {*}[lmap corner $::corners { corner_slack $pin $kind $corner }] }

proc reset_endpoint {pin} {
    set ends {}
    foreach corner $::corners {
        foreach path [find_timing_paths -from [get_ports $pin] -path_delay min -corner $corner -group_path_count 100 \
                          -endpoint_path_count 1] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
    }
    set ends [lsort -unique $ends]
    if {[llength $ends] != 1} { error "$pin reaches [llength $ends] timed endpoints ([join $ends {, }]), one expected" }
    return [lindex $ends 0]
}

# reset paths as they stand
set failing {}
foreach pin $reset_pins {
    set end [reset_endpoint $pin]
    set setup [reset_slack $pin max]
    set hold [reset_slack $pin min]
    puts [format "eco2: %s to %s setup %.3f hold %.3f" $pin $end $setup $hold]
    if {$setup < 0} { error "$pin misses setup by [format %.3f [expr {-$setup}]] ns, which a hold delay cannot mend" }
    if {$hold < $hold_margin} { lappend failing $pin $end }
}

# a free place for a cell near a pin: the run of filler cells in one row that the cell can replace with the
# fewest fillers removed and added, and then the nearest
proc filler_runs {window} {
    lassign $window x0 y0 x1 y1
    set rows {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        set filler [string match sg13g2_fill_* [[$inst getMaster] getName]]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler $inst]
    }
    set runs {}
    dict for {y cells} $rows {
        set run {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell left right filler inst
            if {$filler && ([llength $run] == 0 || [lindex $run end 1] == $left)} {
                lappend run $cell
                continue
            }
            if {[llength $run]} { lappend runs [list $y $run] }
            set run [expr {$filler ? [list $cell] : {}}]
        }
        if {[llength $run]} { lappend runs [list $y $run] }
    }
    return $runs
}

proc free_place {master near} {
    lassign $near near_x near_y
    set width [$master getWidth]
    set reach [expr {round(20.0 * $::dbu)}]
    set best {}
    foreach entry [filler_runs [list [expr {$near_x - $reach}] [expr {$near_y - $reach}] \
                                    [expr {$near_x + $reach}] [expr {$near_y + $reach}]]] {
        lassign $entry y run
        for {set first 0} {$first < [llength $run]} {incr first} {
            set x [lindex $run $first 0]
            set removed {}
            set end $x
            foreach cell [lrange $run $first end] {
                if {$end >= $x + $width} break
                lappend removed [lindex $cell 3]
                set end [lindex $cell 1]
            }
            if {$end < $x + $width} break
            set gap [expr {$end - $x - $width}]
            set changed [expr {[llength $removed] + ($gap > 0)}]
            set distance [expr {abs($x + $width / 2 - $near_x) + abs($y - $near_y)}]
            set score [list $changed $distance]
            if {[llength $best] == 0 || $score < [lindex $best 0]} {
                set best [list $score $x $y $removed $gap]
            }
        }
    }
    if {[llength $best] == 0} { error "no run of filler cells near [um $near_x] [um $near_y] takes [$master getName]" }
    lrange $best 1 end
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# fill cells for a gap, widest first
proc fill_gap {x y gap orient} {
    set added {}
    foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
        set master [[ord::get_db] findMaster $name]
        while {$gap >= [$master getWidth]} {
            set inst [odb::dbInst_create $::block $master "eco2_fill_[llength $added]_[um $x]"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend added [$inst getName]
            incr x [$master getWidth]
            incr gap -[$master getWidth]
        }
    }
    if {$gap} { error "a gap of [um $gap] um at [um $x] [um $y] takes no fill cell" }
    return $added
}

# hold delay into each failing first synchronizer flop
# The delay goes on the flop's own input, so that the synchronizer's bypass from the pin keeps its timing. The
# new net has no extracted wire, so each delay cell is judged by the hold that it adds with every wire estimated,
# and the smallest that leaves the margin on the extracted slack is kept.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-TopMetal2 0.1
if {[llength $failing]} { global_route -start_incremental }
set touched {}
set changes {}
foreach {pin end} $failing {
    set flop [get_cells -of_objects [get_pins $end]]
    set old_net [get_full_name [get_nets -of_objects [get_pins $end]]]
    set need [lmap corner $corners { expr {$hold_margin - [corner_slack $pin min $corner]} }]
    estimate_parasitics -placement
    set estimated [lmap corner $corners { corner_slack $pin min $corner }]
    set buffer {}
    foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        if {[llength $buffer]} {
            replace_cell $buffer $cell
        } else {
            set buffer [insert_buffer -load_pins [get_pins $end] -buffer_cell $cell -buffer_name reset_hold \
                            -net_name reset_hold]
        }
        estimate_parasitics -placement
        set short 0
        foreach corner $corners wanted $need before $estimated {
            set gain [expr {[corner_slack $pin min $corner] - $before}]
            puts [format "eco2: %s needs %.3f ns of hold at %s, %s at %s adds %.3f" $pin $wanted $corner $cell $end $gain]
            if {$gain < $wanted} { set short 1 }
        }
        if {!$short} break
    }
    if {$short} { error "$pin needs more hold than the largest delay cell adds" }

    # its place: fillers beside the flop make room for it
    set inst [$block findInst [get_full_name $buffer]]
    set d_box [[[$block findInst [get_full_name $flop]] findITerm D] getBBox]
    set near [list [expr {([$d_box xMin] + [$d_box xMax]) / 2}] [expr {([$d_box yMin] + [$d_box yMax]) / 2}]]
    lassign [free_place [$inst getMaster] $near] x y removed gap
    set orient [[lindex $removed 0] getOrient]
    set removed_names [lmap filler $removed { $filler getName }]
    foreach filler $removed { odb::dbInst_destroy $filler }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set added [fill_gap [expr {$x + [[$inst getMaster] getWidth]}] $y $gap $orient]
    puts "eco2: [$inst getName] ([[$inst getMaster] getName]) at [um $x] [um $y], fillers removed: [join $removed_names { }], added: [join $added { }]"
    lappend changes [list $pin [$inst getName] [[$inst getMaster] getName] $removed_names $added]
    lappend touched $old_net [[[$inst findITerm X] getNet] getName]
}
puts "eco2: [llength $changes] delay cells added"

# the touched nets routed again, every other wire kept
global_connect
check_placement -verbose
if {[llength $failing]} {
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
}
check_supplies
check_antennas -report_file $reports/antenna.rpt
puts "eco2: [check_macros] macros placed"
set file [open $::env(FLOW_OUT)/changes.txt w]
foreach change $changes { puts $file $change }
close $file
set file [open $::env(FLOW_OUT)/rerouted.txt w]
puts $file [join [lsort -unique $touched] \n]
close $file

# the router's rule check on the whole die
drt::check_drc -output_file $reports/drc.rpt
set violations [regexp -all -line {^violation type:} [read [open $reports/drc.rpt]]]
puts "eco2: $violations rule violations"
if {$violations} { error "the rerouted nets break $violations rules" }
save_stage

# timing and limits on the new wires at both corners, every net extracted with its couplings
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$design.spef
foreach corner $corners { read_spef -corner $corner $::env(FLOW_OUT)/$design.spef }
foreach pin $reset_pins {
    puts [format "eco2: routed %s setup %.3f hold %.3f" $pin [reset_slack $pin max] [reset_slack $pin min]]
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
report_clock_latency > $reports/latency.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
puts $summary "limit_violations [regexp -all -line {VIOLATED} [read [open $reports/rules.rpt]]]"
close $summary
puts [read [open $reports/summary.txt]]
