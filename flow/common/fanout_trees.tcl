# buffer trees for the resets and the scan enable, built by place

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)_} [[$inst getMaster] getName]
}

# an input port's own buffer, which stays as the root of the port's tree
proc port_buffer {inst} {
    set net [[$inst findITerm A] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# the loads behind a net and the buffers between, through buffers of any kind
proc tree_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![$inst isDoNotTouch] && ![port_buffer $inst]} {
            lappend buffers [$inst getName]
            lassign [tree_loads [[$inst findITerm X] getNet]] more_loads more_buffers
            lappend loads {*}$more_loads
            lappend buffers {*}$more_buffers
        } else {
            lappend loads $iterm
        }
    }
    list $loads $buffers
}

# nets whose loads are mostly asynchronous reset or scan enable pins, with more than a few dozen of them
proc fanout_tree_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [is_buffer $driver] && ![port_buffer $driver]} continue
        set loads [lindex [tree_loads $net] 0]
        if {[llength $loads] <= 64} continue
        set control 0
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] in {RESET_B SCE SE}} { incr control }
        }
        if {$control >= 0.9 * [llength $loads]} { lappend found [$net getName] }
    }
    return $found
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most $size loads, split at the median along the longer side until each fits
proc split_loads {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$across >= $up ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]

    # halves in whole groups, so that no group is left with a few loads
    set groups [expr {int(ceil(double([llength $points]) / $size))}]
    set half [expr {int(ceil($groups / 2.0)) * $size}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]
}

# A tree of at most $fanout loads per buffer, level by level from the loads up: each group of nearby loads
# gets a buffer at its centre, and the buffers of one level are grouped in turn, until one buffer drives the
# rest from the net's driver. Every load and every new buffer's input waits on the net until its group takes it.
# cells gives the buffer of each level from the loads up; the last one also drives a lone group.
proc build_fanout_tree {net_name fanout tag {cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    lassign [tree_loads $net] loads buffers
    if {[llength $buffers]} { remove_buffers {*}$buffers }
    set net [$block findNet $net_name]
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }

    set pins $loads
    set level 0
    set added 0
    while {1} {
        set points [lmap iterm $pins { list $iterm {*}[iterm_location $iterm] }]
        set groups [split_loads $points $fanout]
        set last [expr {[llength $cells] - 1}]
        set cell [lindex $cells [expr {[llength $groups] == 1 ? $last : min($level, $last)}]]
        set master [[ord::get_db] findMaster $cell]
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
            # a net may not share its name with a cell in the written netlist
            set name ${tag}_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr index
            incr added
        }
        set pins $next
        incr level
        if {[llength $groups] == 1} break
    }
    puts "fanout tree: $net_name [llength $loads] loads, [llength $buffers] buffers removed, $added buffers in $level levels"
}

# Tie cells shared by up to $fanout nearby loads. Repair gives every constant load a tie of its own, about
# 2,700 on release 1.2's top, most of them at the memories' test pins.
proc share_ties {fanout} {
    set block [ord::get_db_block]
    set loads [dict create]
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]]} continue
        set output [lsearch -inline -not [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : ""} }] ""]
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            dict lappend loads [$master getName] [list $iterm [[$output getMTerm] getName]]
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set added 0
    set shared {}
    dict for {name entries} $loads {
        set master [[ord::get_db] findMaster $name]
        set pin [lindex $entries 0 1]
        set points [lmap entry $entries { set iterm [lindex $entry 0]; list $iterm {*}[iterm_location $iterm] }]
        foreach group [split_loads $points $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
            set tie [odb::dbInst_create $block $master shared_tie_$added]
            set net [odb::dbNet_create $block shared_tie_net_$added]
            [$tie findITerm $pin] connect $net
            foreach point $group { [lindex $point 0] connect $net }
            $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $tie setPlacementStatus PLACED
            lappend shared shared_tie_net_$added
            incr added
        }
    }

    # held whole, since the repairs would give each load its own tie again
    if {[llength $shared]} { set_dont_touch [get_nets $shared] }
    puts "ties: $removed tie cells replaced by $added, each shared by at most $fanout loads"
}

# Delay cells between a reset synchronizer's output and its tree. axi_rst_n's synchronized reset can clear the
# staging registers at the very edge at which an apply copies them into the shadow copy, and the copy takes
# the values from before the reset only if the clear arrives after the shadow flops' hold window. Timing
# repair leaves the clear's arcs out, so the margin is set here and measured by the apply race report.
# reset pins that a net reaches through gates, up to a depth
proc reset_pins_behind {net depth} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr count
        } elseif {$depth > 0 && ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [reset_pins_behind [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $count
}

proc delay_reset_tree {flop count} {
    set block [ord::get_db_block]
    # tie cells take their load's name, so only registers count
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $flop [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} { error "[llength $found] flops match $flop, one expected: [join $found {, }]" }
    set inst [$block findInst [lindex $found 0]]
    set root {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend root [$output getNet] }
        }
    }
    # the synchronized reset also feeds logic as data: the delay goes on the one net after the synchronizer that
    # reaches reset pins, through any gates
    set found {}
    set seen {}
    foreach net $root {
        set resets [reset_pins_behind $net 8]
        lappend seen "[$net getName] $resets"
        if {$resets > 0} { lappend found $net }
    }
    set root $found
    if {[llength $root] != 1} {
        error "$flop: [llength $root] reset nets after the synchronizer, one expected ([join $seen {, }])"
    }
    set cells {}
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [insert_buffer -net [[lindex $root 0] getName] -buffer_cell sg13g2_dlygate4sd3_1 \
                           -buffer_name axi_reset_delay -net_name axi_reset_delay]
    }
    set_dont_touch $cells
    puts "reset delay: $count delay cells after $flop"
}

# the registers behind a clock net, through the buffers and inverters of the tree
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend sinks {*}[clock_sinks [$output getNet]] }
            }
        } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            lappend sinks $inst
        }
    }
    return $sinks
}

# registers of a clock gate's branch that stand across the partition row from most of the branch, moved beside
# the rest of it where they are under a quarter of it; the gate goes with the majority
proc one_side_branches {} {
    set block [ord::get_db_block]
    set bottom [[$block getCoreArea] yMax]
    set top [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::partition_master} continue
        set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
    set moved 0
    foreach gate [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} continue
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        set north {}
        set south {}
        foreach sink $sinks {
            if {[lindex [$sink getLocation] 1] >= $top} { lappend north $sink } else { lappend south $sink }
        }
        # A branch split more evenly keeps its registers where they are, since moving a quarter of it or more
        # stretched its data paths into repair that cost more than the clock gained (87 shadow registers moved
        # south took 78,000 um2 of upsizing on the placed top). A copy of its gate beside the northern part moved
        # the crossing into the root tree instead (run top-38).
        if {[llength $north] == 0 || [llength $south] == 0} continue
        if {min([llength $north], [llength $south]) > 0.25 * [llength $sinks]} continue
        if {[llength $north] >= [llength $south]} {
            set stay $north
            set go $south
        } else {
            set stay $south
            set go $north
        }
        set index 0
        foreach sink $go {
            lassign [[lindex $stay [expr {$index % [llength $stay]}]] getLocation] x y
            $sink setLocation $x $y
            incr index
            incr moved
        }
        set gate_y [lindex [$gate getLocation] 1]
        if {($gate_y >= $top) != ([lindex [[lindex $stay 0] getLocation] 1] >= $top)} {
            $gate setLocation {*}[[lindex $stay 0] getLocation]
        }
        puts [format "place: %s has %d registers north of the partition row and %d south, %d moved" \
            [$gate getName] [llength $north] [llength $south] [llength $go]]
    }
    return $moved
}
