# swap every plain flop for its scan twin, enable on the given port
# The twins have two more pins, which odb's swapMaster refuses, so each flop is
# made anew under its own name and takes over the old one's nets.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sg13g2_df} [$master getName]]} continue
        set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SCE] connect $enable
        incr swapped
    }
    global_connect
    return $swapped
}

# stitch the scan flops into chains by location
# Flops are taken in bands of the given height, west to east and back again, and
# the snake is cut into equal chains, chain k from in_port[k] to out_port[k]. The
# RTL ties each scan output low, so the buffer before the port is moved from the
# tie cell to the chain's last flop, or one is added where a tie cell drives the
# port itself.
proc stitch_scan_chains {chains in_port out_port band} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round($band * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend flops [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
    set count [llength $flops]
    if {$count < $chains} { error "$count scan flops for $chains chains" }

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
        foreach entry [lrange $flops $first $last] {
            set flop [lindex $entry 3]
            [$flop findITerm SCD] connect $net
            set q [$flop findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
                $q connect $net
            }
        }
        connect_scan_output $net [[$block findBTerm "$out_port\[$chain\]"] getNet] $flop
        lappend lengths [expr {$last - $first + 1}]
    }
    global_connect
    return $lengths
}

proc tie_cell {inst} {
    regexp {^sg13g2_tie} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}

proc connect_scan_output {chain_net port_net last_flop} {
    set block [ord::get_db_block]
    set driver [net_driver $port_net]
    set inst [$driver getInst]
    if {[tie_cell $inst]} {
        $driver disconnect
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[$port_net getName]_buffer"]
        [$inst findITerm X] connect $port_net
        $inst setLocation {*}[$last_flop getLocation]
        $inst setPlacementStatus PLACED
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        set tie [[net_driver $tie_net] getInst]
        if {![tie_cell $tie]} { error "[$port_net getName] is not tied low" }
        $input disconnect
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    } else {
        error "[$port_net getName] is driven by [$inst getName], not a tie cell"
    }
    [$inst findITerm A] connect $chain_net
}
