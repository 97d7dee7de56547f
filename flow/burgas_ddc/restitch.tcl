# scan chains stitched again once the tree is built, so that flops on one leaf of the tree follow each other
# Placement stitched them along a snake before the tree existed, and a shift from one leaf to another sees the
# derated spread between the two branches as hold to mend (1,453 hold cells at the scan data pins on the first
# layout of this flow). Each chain keeps its flops, its order of leaves as the snake first meets them, and
# every flop that must follow another.

proc chain_next {iterm} { chain_loads [$iterm getNet] }

# the scan flops or the chain's output buffer that a net reaches through buffers
proc chain_loads {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)_} $master]} {
            lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
        } elseif {[$load getMTerm] eq [[$inst getMaster] findMTerm SCD]} {
            lappend found $inst
        }
    }
    return $found
}

# the pins that an output reaches through buffers, scan data pins aside
proc functional_loads {iterm} {
    set found {}
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[regexp {^sg13g2_(buf|dlygate)_} [[$inst getMaster] getName]]} {
            lappend found {*}[functional_loads [$inst findITerm X]]
        } elseif {[$load getMTerm] ne [[$inst getMaster] findMTerm SCD]} {
            lappend found $load
        }
    }
    return $found
}

proc chain_flops {bit} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    set loads [chain_loads $net]
    if {[llength $loads] != 1} { error "restitch: scan_in\[$bit\] reaches [llength $loads] scan flops, one expected" }
    set inst [lindex $loads 0]
    while {![string match scan_out_buffer_* [$inst getName]]} {
        if {[$inst findITerm SCD] eq "NULL"} { error "restitch: chain $bit reaches [$inst getName], not a scan flop" }
        lappend flops $inst
        set next [chain_next [$inst findITerm Q]]
        if {[llength $next] != 1} { error "restitch: chain $bit forks or ends after [$inst getName]" }
        set inst [lindex $next 0]
    }
    list $flops $inst
}

proc restitch_chain {bit} {
    lassign [chain_flops $bit] flops out_buffer

    # segments of flops that follow each other through their D pins stay whole
    set segments {}
    set segment {}
    foreach inst $flops {
        if {[llength $segment]} {
            set loads [functional_loads [[lindex $segment end] findITerm Q]]
            if {[llength $loads] == 1 && [lindex $loads 0] eq [$inst findITerm D]} {
                lappend segment $inst
                continue
            }
            lappend segments $segment
        }
        set segment [list $inst]
    }
    lappend segments $segment

    # leaves in the order the chain first meets them, then segments by leaf and place in the chain
    set rank [dict create]
    set keyed {}
    set index 0
    foreach segment $segments {
        set leaf [[[lindex $segment 0] findITerm CLK] getNet]
        set name [$leaf getName]
        if {![dict exists $rank $name]} { dict set rank $name [dict size $rank] }
        lappend keyed [list [dict get $rank $name] $index $segment]
        incr index
    }
    set ordered [concat {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]]

    # the chain wired again in the new order from the port's own buffer, its output buffer beside the last flop
    set source [[[lindex $flops 0] findITerm SCD] getNet]
    set hops 0
    set previous {}
    foreach inst $ordered {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $source
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr hops }
        set source [[$inst findITerm Q] getNet]
        set previous $inst
    }
    set input [$out_buffer findITerm A]
    $input disconnect
    $input connect $source
    $out_buffer setLocation {*}[[lindex $ordered end] getLocation]
    puts "restitch: chain $bit has [llength $ordered] flops on [dict size $rank] leaves, $hops shifts from one leaf to another"
}

foreach bit {4 5 6 7} {
    restitch_chain $bit
}
