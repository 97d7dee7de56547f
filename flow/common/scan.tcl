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
# RTL ties each scan output low: the tie and its buffers are removed and a new
# buffer beside the chain's last flop drives the port.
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
        set net [scan_input_net [[$block findBTerm "$in_port\[$chain\]"] getNet] [lindex $flops $first 3] "${in_port}_buffer_$chain"]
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
        connect_scan_output $net [[$block findBTerm "$out_port\[$chain\]"] getNet] $flop "${out_port}_buffer_$chain"
        lappend lengths [expr {$last - $first + 1}]
    }
    global_connect
    return $lengths
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc buffer_or_tie {inst} {
    regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]
}

# remove a buffer, inverter or tie cell that drives nothing, and so on back along its input
proc remove_dead_cell {inst} {
    while {[buffer_or_tie $inst]} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
            if {![$iterm isOutputSignal] && $net ne "NULL"} { set input $net }
        }
        odb::dbInst_destroy $inst
        if {$input eq "" || [llength [$input getITerms]] + [llength [$input getBTerms]] > 1} return
        set driver [net_driver $input]
        odb::dbNet_destroy $input
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
    }
}

# the net behind the input port's buffer, with a buffer added where the port has none
proc scan_input_net {port_net first_flop buffer_name} {
    foreach iterm [$port_net getITerms] {
        if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_out"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$first_flop getLocation]
    $buffer setPlacementStatus PLACED
    return $net
}

proc connect_scan_output {chain_net port_net last_flop buffer_name} {
    set block [ord::get_db_block]

    # the port must be tied low, through buffers and inverters alone
    set driver [net_driver $port_net]
    set inverted 0
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    set low [expr {$inverted ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $low} {
        error "[$port_net getName] is not tied low"
    }

    set old [[net_driver $port_net] getInst]
    [net_driver $port_net] disconnect
    remove_dead_cell $old

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $buffer_name]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
}
