source flow/burgas_ddc/settings.tcl
load_stage
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# release 2.1's routed top with the port budgets against its built tree, timed on the wires that its ECO stage
# extracted
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
read_top_constraints
foreach corner $corners { read_spef -corner $corner $::env(FLOW_SPEF) }
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# a register by its RTL name, as synthesis named its flop
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] flops are named $name, one expected" }
    return [lindex $found 0]
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# The nets that carry a register's output: its own and those of the buffers behind it. A new load takes the one
# whose driver is nearest, so that it adds no long wire to the register's own net.
proc signal_nets {flop} {
    set nets [list [[$flop findITerm Q] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set out [$inst findITerm X]
            if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
    return $nets
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_place $iterm] }
    }
    error "[$net getName] has no driver"
}

proc nearest_net {flop near} {
    set best {}
    foreach net [signal_nets $flop] {
        set score [distance [driver_place $net] $near]
        if {[llength $best] == 0 || $score < [lindex $best 0]} { set best [list $score $net] }
    }
    lindex $best 1
}

# a free place for a cell near a point: the run of filler cells in one row that the cell can replace with the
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
    foreach reach {20 40 80} {
        set reach [expr {round($reach * $::dbu)}]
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
                set score [list $changed [distance [list [expr {$x + $width / 2}] $y] $near]]
                if {[llength $best] == 0 || $score < [lindex $best 0]} {
                    set best [list $score $x $y $removed $gap]
                }
            }
        }
        if {[llength $best]} { return [lrange $best 1 end] }
    }
    error "no run of filler cells near [um $near_x] [um $near_y] takes [$master getName]"
}

# fill cells for a gap, widest first
proc fill_gap {prefix x y gap orient} {
    set added {}
    foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
        set master [[ord::get_db] findMaster $name]
        while {$gap >= [$master getWidth]} {
            set inst [odb::dbInst_create $::block $master "${prefix}_fill_[llength $added]"]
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

# A stop's action cycle drops the last flag of the read issued in it. The crossbar's read tag register takes
#     tag_if[9] <= rd_tag[9] && !(rd_abort || rd_discard || (map_error && !path_quiet))
# with rd_abort = command_taken[2] && axi_run, rd_discard = command_taken[5] && axi_run, map_error = a_valid &&
# a_error and path_quiet = path_hold || !rd_run_smp, each of them a register of the database but path_quiet.
set tag_flop [register u_seg_store.u_xbar.tag_if\[9\]]
set tag_pin [$tag_flop findITerm D]
set tag_net [$tag_pin getNet]
set target [pin_place $tag_pin]
set sources [dict create \
    abort [register u_command_bridge.command_taken\[2\]] \
    discard [register u_command_bridge.command_taken\[5\]] \
    axi_run [register u_reset_control.u_axi_rst_sync.synced] \
    a_valid [register u_seg_store.u_map.a_valid] \
    a_error [register u_seg_store.u_map.a_error]]
puts "eco3: [$tag_flop getName] D from [$tag_net getName] at [um [lindex $target 0]] [um [lindex $target 1]]"

# path_hold and rd_run_smp stand beside the root of the readout path's reset tree, the worst recovery path at the
# faster grade. New wires from them ran beside the root net and took 0.6 to 4 ps from that path (run eco3-1), so the
# change takes !path_quiet from the gates that the readout path already has: an inverter on path_hold, a NAND2
# with rd_run_smp that gives path_quiet, and an inverter after it, whose net runs west.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

proc path_live_net {} {
    set hold_net [[[register u_seg_store.path_hold] findITerm Q] getNet]
    set run_net [[[register u_seg_store.u_rd_reset_smp.synced] findITerm Q] getNet]
    set found {}
    foreach iterm [$run_net getITerms] {
        set nand [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_nand2_* [[$nand getMaster] getName]]} continue
        set other [$nand findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        set inverter [driver_of [$other getNet]]
        if {$inverter eq "" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} continue
        if {[[$inverter findITerm A] getNet] ne $hold_net} continue
        foreach load [[[$nand findITerm Y] getNet] getITerms] {
            set last [$load getInst]
            if {[$load isInputSignal] && [string match sg13g2_inv_* [[$last getMaster] getName]]} {
                lappend found [[$last findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} { error "[llength $found] nets carry !(path_hold || !rd_run_smp), one expected" }
    return [lindex $found 0]
}
set path_live [path_live_net]
puts "eco3: !path_quiet on [$path_live getName], driven at [um [lindex [driver_place $path_live] 0]]\
    [um [lindex [driver_place $path_live] 1]]"

# Each gate: cell, master, output pin, its inputs as pin and source (a register, a gate or the old D net), and the
# sources whose mean x and mean y place it. The command registers stand about 0.6 mm from the tag register, so a
# buffer beside the command gate drives that wire: the gate alone gave it 1.0 ns of slew. axi_run crosses from
# axi_clk, whose tree reaches these registers 0.3 ns before smp_clk's at the fast corner, and missed hold by 0.083 ns
# with the buffer alone, so it enters through a delay cell.
set gates {
    eco3_error_stop_n    sg13g2_nand3_1       Y {A a_valid B a_error C path_live}
        {a_valid a_error path_live} {a_valid a_error path_live}
    eco3_axi_run_delay   sg13g2_dlygate4sd3_1 X {A axi_run}
        {axi_run} {axi_run}
    eco3_command_stop_n  sg13g2_o21ai_1       Y {A1 abort A2 discard B1 eco3_axi_run_delay}
        {abort discard eco3_axi_run_delay} {abort discard eco3_axi_run_delay}
    eco3_command_stop_nb sg13g2_buf_2         X {A eco3_command_stop_n}
        {eco3_command_stop_n} {eco3_command_stop_n}
    eco3_read_last       sg13g2_and3_1        X {A tag B eco3_command_stop_nb C eco3_error_stop_n}
        {tag eco3_command_stop_nb eco3_error_stop_n tag_pin} {tag eco3_command_stop_nb eco3_error_stop_n tag_pin}
}

set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-TopMetal2 0.1
global_route -start_incremental

set touched [list [$tag_net getName]]
set outputs [dict create tag $tag_net path_live $path_live]
set changes {}
proc source_place {source} {
    if {$source eq "tag_pin"} { return $::target }
    if {[dict exists $::sources $source]} { return [pin_place [[dict get $::sources $source] findITerm Q]] }
    driver_place [dict get $::outputs $source]
}

proc mean {values} { expr {round([tcl::mathop::+ {*}$values] / [llength $values])} }

foreach {name master_name out inputs x_sources y_sources} $gates {
    set master [[ord::get_db] findMaster $master_name]

    # its place, in the fillers nearest the point that its sources give
    set near [list [mean [lmap source $x_sources { lindex [source_place $source] 0 }]] \
                   [mean [lmap source $y_sources { lindex [source_place $source] 1 }]]]
    lassign [free_place $master $near] x y removed gap
    set orient [[lindex $removed 0] getOrient]
    set removed_names [lmap filler $removed { $filler getName }]
    foreach filler $removed { odb::dbInst_destroy $filler }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set added [fill_gap $name [expr {$x + [$master getWidth]}] $y $gap $orient]

    # inputs from the nearest copy of each register's output
    set place [list [expr {$x + [$master getWidth] / 2}] $y]
    foreach {pin source} $inputs {
        if {[dict exists $sources $source]} {
            set net [nearest_net [dict get $sources $source] $place]
        } else {
            set net [dict get $outputs $source]
        }
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    # a net named like its cell leaves the sign-off timer unable to read the net's parasitics, so it takes a suffix
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $out] connect $net
    dict set outputs $name $net
    lappend touched [$net getName]
    set input_nets [lmap {pin source} $inputs { set net_name [[[$inst findITerm $pin] getNet] getName] }]
    puts "eco3: $name ($master_name) at [um $x] [um $y], inputs [join $input_nets {, }], fillers removed:\
        [join $removed_names { }], added: [join $added { }]"
    lappend changes [list $name $master_name [um $x] [um $y] $removed_names $added]
}

# the tag register now takes the gated flag
$tag_pin disconnect
$tag_pin connect [dict get $outputs eco3_read_last]
puts "eco3: [llength $changes] cells added, [$tag_flop getName] D from eco3_read_last"

# the touched nets routed again, every other wire kept
global_connect
check_placement -verbose
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
check_supplies
check_antennas -report_file $reports/antenna.rpt
puts "eco3: [check_macros] macros placed"
set file [open $::env(FLOW_OUT)/changes.txt w]
foreach change $changes { puts $file $change }
close $file
set file [open $::env(FLOW_OUT)/rerouted.txt w]
puts $file [join $touched \n]
close $file

# the router's rule check on the whole die
drt::check_drc -output_file $reports/drc.rpt
set violations [regexp -all -line {^violation type:} [read [open $reports/drc.rpt]]]
puts "eco3: $violations rule violations"
if {$violations} { error "the rerouted nets break $violations rules" }
save_stage

# timing and limits on the new wires at both corners, every net extracted with its couplings
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$design.spef
foreach corner $corners { read_spef -corner $corner $::env(FLOW_OUT)/$design.spef }
report_checks -through [get_pins eco3_read_last/X] -path_delay max -fields {slew cap fanout} -digits 3 \
    > $reports/change_setup.rpt
report_checks -through [get_pins eco3_read_last/X] -path_delay min -fields {slew cap fanout} -digits 3 \
    > $reports/change_hold.rpt
set change_setup 1e9
set change_hold 1e9
foreach {name master out inputs x_sources y_sources} $gates {
    foreach path [find_timing_paths -through [get_pins $name/$out] -path_delay max -group_path_count 1] {
        set change_setup [expr {min($change_setup, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -through [get_pins $name/$out] -path_delay min -group_path_count 1] {
        set change_hold [expr {min($change_hold, [get_property $path slack])}]
    }
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
puts $summary "change_setup [format %.3f $change_setup]"
puts $summary "change_hold [format %.3f $change_hold]"
puts $summary "limit_violations [regexp -all -line {VIOLATED} [read [open $reports/rules.rpt]]]"
close $summary
puts [read [open $reports/summary.txt]]
# the change must keep the hold margin that the routed repair gives and leave no net over a limit
set limit_misses [regexp -all -line {VIOLATED} [read [open $reports/rules.rpt]]]
if {$change_setup < 0 || $change_hold < 0.05 || $limit_misses} {
    error "the change misses timing or a limit (setup $change_setup, hold $change_hold, $limit_misses limit misses)"
}

# nor may its wires take slack from the rest of the top
set end_setup [worst_slack -max]
set end_hold [worst_slack -min]
puts [format "eco3: worst setup %.4f ns (start %.4f), worst hold %.4f ns (start %.4f)" $end_setup $start_setup \
          $end_hold $start_hold]
if {$end_setup < $start_setup - 0.0005 || $end_hold < $start_hold - 0.0005} {
    error "the change's wires take slack from the top's worst paths"
}
