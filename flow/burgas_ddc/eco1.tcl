source flow/burgas_ddc/settings.tcl
source flow/burgas_ddc/trunk_wires.tcl
load_stage
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set trunks [trunk_nets]
puts "eco1: [llength $trunks] trunk nets"

# Each narrow net runs from a cell's via stack to a partition's Metal4 clock pin. Its Metal4 and Metal5 wire is
# drawn again on Metal4 alone at the trunk width, by the first route of three bends or fewer that keeps the wide
# spacing to every other Metal4 shape. Widened where the router left them, the Metal5 pieces would break spacing
# to the signal wires on the next tracks, and the last Metal4 piece, off the pin's middle, would short to the
# partition's blockage.
set spacing [expr {round(0.24 * $dbu)}]
set step [expr {round(0.06 * $dbu)}]
set reach [expr {round(5.0 * $dbu)}]
set width [expr {2 * [$metal4 getWidth]}]
set redrawn {}
foreach net $trunks {
    set pieces [narrow_pieces $net]
    if {[llength $pieces] == 0} continue
    set name [$net getName]
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        puts [format "eco1: %s narrow %s %s %s to %s %s" $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
    }

    # the block's pin and the top of the cell's via stack
    set pin_iterm {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend pin_iterm $iterm }
    }
    if {[llength $pin_iterm] != 1 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "$name: not a net from one cell to one block pin"
    }
    set pin_box [$pin_iterm getBBox]
    set block_name [[$pin_iterm getInst] getName]
    set target [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {[$pin_box xMax] - [$pin_box xMin] < $width} { error "$name: the block's pin is narrower than the trunk" }
    set paths [decode_paths [$net getWire]]
    set kept {}
    set landings {}
    foreach path $paths {
        set layer_name [[dict get $path layer] getName]
        if {$layer_name in {Metal4 Metal5}} continue
        lappend kept $path
        set point {}
        foreach item [dict get $path items] {
            if {[lindex $item 0] in {point point_ext}} { set point [lrange $item 1 2] }
            if {[lindex $item 0] eq "via" && [[[lindex $item 1] getTopLayer] getName] eq "Metal4"} { lappend landings $point }
        }
    }
    if {[llength $landings] != 1} { error "$name: [llength $landings] vias reach Metal4, one expected" }
    set start [lindex $landings 0]
    lassign $start start_x start_y
    lassign $target target_x target_y
    if {$start_y <= [$pin_box yMax]} { error "$name: the pin is not below the via stack" }

    # the route: across from the via, down, across to the pin's middle and down into the pin
    set window [list [expr {min($start_x, $target_x) - 2 * $reach}] [expr {$target_y - $reach}] \
                    [expr {max($start_x, $target_x) + 2 * $reach}] [expr {$start_y + $reach}]]
    set obstacles [metal4_obstacles $net $window]
    set columns {}
    for {set offset 0} {$offset <= $reach} {incr offset $step} {
        foreach column [lsort -unique [list [expr {$start_x - $offset}] [expr {$start_x + $offset}]]] {
            set detour [expr {abs($column - $start_x) + abs($column - $target_x) - abs($start_x - $target_x)}]
            lappend columns [list $detour $offset $column]
        }
    }
    set columns [lsort -integer -index 1 $columns]
    set columns [lsort -integer -index 0 $columns]
    set lowest [expr {[$pin_box yMax] + $spacing + $width / 2}]
    set route {}
    foreach entry $columns {
        set column [lindex $entry 2]
        set first [piece_of $start [list $column $start_y] $width]
        if {![piece_clear $first $obstacles $spacing]} continue
        for {set row [expr {$start_y - $step}]} {$row >= $lowest} {incr row -$step} {
            set down [piece_of [list $column $start_y] [list $column $row] $width]
            set across [piece_of [list $column $row] [list $target_x $row] $width]
            set last [piece_of [list $target_x $row] $target $width]
            if {[piece_clear $down $obstacles $spacing] && [piece_clear $across $obstacles $spacing]
                && [piece_clear $last $obstacles $spacing $block_name]} {
                set route [list $start [list $column $start_y] [list $column $row] [list $target_x $row] $target]
                break
            }
        }
        if {[llength $route]} break
    }
    if {[llength $route] == 0} { error "$name: no clear route at the trunk width from the via stack to the pin" }

    # the net's wire written again: the cell's via stack as it was, then the new Metal4 route under the rule
    set points {}
    foreach point $route {
        if {[llength $points] == 0 || $point ne [lindex $points end]} { lappend points $point }
    }
    set rule [[$net getNonDefaultRule] getLayerRule $metal4]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $kept { encode_path $encoder $path }
    $encoder newPath $metal4 ROUTED $rule
    foreach point $points { $encoder addPoint {*}$point }
    $encoder end
    set drawn {}
    foreach point $points { lappend drawn "([um [lindex $point 0]] [um [lindex $point 1]])" }
    puts "eco1: $name drawn on Metal4 at [um $width] um through [join $drawn { }]"
    lappend redrawn $name
}

# what is left narrow on every trunk net
set left 0
foreach net $trunks {
    foreach piece [narrow_pieces $net] {
        lassign $piece layer x0 y0 x1 y1
        puts [format "eco1: still narrow %s %s %s %s to %s %s" [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
        incr left
    }
}
puts "eco1: [llength $redrawn] trunk nets drawn again ([join $redrawn {, }]), $left narrow pieces left"
if {$left} { error "narrow trunk pieces are left" }
set file [open $::env(FLOW_OUT)/redrawn.txt w]
puts $file [join $redrawn \n]
close $file

# the router's rule check on the whole die
set violations [rule_violations $reports/drc.rpt]
puts "eco1: $violations rule violations"
if {$violations} { error "the redrawn trunks break $violations rules" }
save_stage

# timing and limits on the new wires at both corners, every net extracted with its couplings; port budgets
# against the built tree, as in routing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
read_top_constraints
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
puts $summary "limit_violations [regexp -all -line {VIOLATED} [read [open $reports/rules.rpt]]]"
close $summary
puts [read [open $reports/summary.txt]]
