set step $::env(CHECK_STEP)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

if {$step eq "tree"} {
    source scripts/flat_design.tcl

    # register clock pins of each clock; memories and clock gates are no registers
    proc clock_pins {clock edge} {
        set pins {}
        foreach pin [all_registers -${edge}_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
            lappend pins $pin
        }
        return $pins
    }
    proc arrivals {clock side} {
        set times {}
        foreach edge {rise fall} {
            foreach pin [clock_pins $clock $edge] {
                dict set times [get_full_name $pin] [get_property $pin arrival_${side}_$edge]
            }
        }
        return $times
    }

    # Insertion delay is taken as the latest arrival under the mode's late derates, the worst case.
    # Skew is the spread of the arrivals with the derates taken off, since on-chip variation is
    # already charged to every path by the timing check.
    set clocks {smp_clk axi_clk rd_clk}
    foreach clock $clocks { dict set late $clock [arrivals $clock max] }
    unset_timing_derate
    foreach clock $clocks { dict set nominal $clock [arrivals $clock max] }

    set out [open $reports/tree_$corner.txt w]
    set failed 0
    foreach clock $clocks {
        set times [dict get $nominal $clock]
        if {[dict size $times] == 0} { error "no register clock pins found on $clock" }
        set sorted [lsort -real -stride 2 -index 1 $times]
        lassign [lrange $sorted 0 1] earliest_pin earliest
        lassign [lrange $sorted end-1 end] latest_pin latest
        set skew [expr {$latest - $earliest}]
        set insertion [tcl::mathfunc::max {*}[dict values [dict get $late $clock]]]
        set verdict info
        if {$clock eq "smp_clk"} {
            set verdict [expr {$skew < 0.7 && $insertion < 5.1 ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} { set failed 1 }
        }
        set line [format "%s %s %s registers %d skew %.3f insertion %.3f nominal %.3f to %.3f" \
            $verdict $clock $corner [dict size $times] $skew $insertion $earliest $latest]
        puts "clock: $line"
        puts $out $line
        puts $out "  earliest $earliest_pin"
        puts $out "  latest $latest_pin"
    }

    # spread of each partition and of the top's own registers, to show where the skew lies
    foreach group {u_chan0 u_chan1 u_chan2 u_chan3 top} {
        set values {}
        dict for {pin time} [dict get $nominal smp_clk] {
            set inside [expr {$group eq "top" ? ![string match u_chan?/* $pin] : [string match $group/* $pin]}]
            if {$inside} { lappend values $time }
        }
        if {[llength $values] == 0} continue
        set line [format "  smp_clk %s registers %d nominal %.3f to %.3f" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        puts "clock:$line"
        puts $out $line
    }

    # memories' clock pins, which the banks' read path sets against the registers beside them
    set values {}
    foreach memory [get_cells -quiet -hierarchical -filter "is_memory == true" *] {
        foreach pin [get_pins -of_objects $memory] {
            if {[get_property $pin name] eq "A_CLK"} { lappend values [get_property $pin arrival_max_rise] }
        }
    }
    if {[llength $values]} {
        set line [format "  smp_clk memories %d nominal %.3f to %.3f" [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        puts "clock:$line"
        puts $out $line
    }
    close $out
    if {$failed} { exit 1 }
    exit 0
}

if {$step ne "trunks"} { error "unknown step $step" }

# trunks of the top's routed database: every clock net that reaches no flop, from the root through
# the root gates to each partition's clock entry and along the bank rows
if {![file exists $::env(CHECK_TOP_DB)]} { error "missing $::env(CHECK_TOP_DB)" }
read_db $::env(CHECK_TOP_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
    }
    if {$trunk} { lappend trunks $net }
}

# the query must have found the trunk to every partition and memory, or the check judges nothing
set entries 0
foreach net $trunks {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "ddc_channel" || [$master isBlock]} { incr entries }
    }
}
set blocks 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr blocks } }
puts "trunks: [llength $trunks] nets reach $entries of $blocks clock entries of partitions and memories"
if {[llength $trunks] == 0 || $entries < $blocks} { error "trunk query missed clock entries of blocks" }

# Wires that lie wholly within reach of a terminal are its pin access, which must drop to the cell's pins on the
# lower layers. Every other wire is trunk and must be on Metal4 or Metal5 at twice the minimum width.
set pin_reach [expr {2.0 * $dbu}]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set misses {}
set trunk_length 0.0
foreach net $trunks {
    set terminals {}
    foreach iterm [$net getITerms] { lappend terminals [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend terminals [$bterm getBBox] }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        lappend misses "[$net getName] has no routed wire"
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set access 0
        foreach box $terminals {
            if {[$shape xMin] >= [$box xMin] - $pin_reach && [$shape xMax] <= [$box xMax] + $pin_reach
                && [$shape yMin] >= [$box yMin] - $pin_reach && [$shape yMax] <= [$box yMax] + $pin_reach} {
                set access 1
                break
            }
        }
        if {$access} continue
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        set trunk_length [expr {$trunk_length + double($length) / $dbu}]
        set on_layer [expr {[$layer getName] in {Metal4 Metal5}}]
        set wide [expr {[$iterator isPatch] || $width >= 2 * [$layer getWidth]}]
        if {!$on_layer || !$wide} {
            lappend misses [format "%s %s width %.3f length %.3f at %.2f %.2f" [$net getName] [$layer getName] \
                [expr {double($width) / $dbu}] [expr {double($length) / $dbu}] \
                [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
        }
    }
}

set out [open $reports/trunks.txt w]
set verdict [expr {[llength $misses] ? "FAIL" : "pass"}]
set line [format "%s trunk nets %d wire %.1f um misses %d" $verdict [llength $trunks] $trunk_length [llength $misses]]
puts "trunks: $line"
puts $out $line
foreach miss $misses { puts $out "  $miss" }
close $out
foreach miss [lrange $misses 0 19] { puts "trunks:   $miss" }
if {[llength $misses]} { exit 1 }
