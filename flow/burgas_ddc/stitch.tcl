# scan chains of the top's own flops, stitched by location after global placement:
# chains 4 and 5 take the smp_clk flops, 6 the axi_clk flops and 7 the rd_clk flops.
# A flop whose only load is the D pin of another flop of its domain (a synchronizer's first stage, a shift
# register) is followed by that flop in the chain, so no chain ends on or tears apart a synchronizer.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "stitch: no clock port behind [[$iterm getInst] getName]"
}

# flops by clock port, and the flop that must follow each one
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        dict lappend flops [clock_source [$inst findITerm CLK]] $inst
    }
}
set follower {}
set followed {}
dict for {clock members} $flops {
    foreach inst $members {
        set loads [lmap pin [[[$inst findITerm Q] getNet] getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[llength $loads] != 1} continue
        set next [[lindex $loads 0] getInst]
        if {$next eq $inst || [[lindex $loads 0] getMTerm] ne [[$next getMaster] findMTerm D]} continue
        if {[lsearch -exact $members $next] < 0 || [dict exists $followed $next]} continue
        dict set follower $inst $next
        dict set followed $next $inst
    }
}

# segments: runs of flops that stay together, ordered as a snake over bands 20 um high
set band [expr {20 * $dbu}]
proc segments_of {members} {
    global follower followed band
    set heads {}
    foreach inst $members {
        if {[dict exists $followed $inst]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend heads [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
    }
    set segments {}
    foreach head [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $heads]]] {
        set inst [lindex $head 3]
        set segment [list $inst]
        while {[dict exists $follower $inst]} {
            set inst [dict get $follower $inst]
            lappend segment $inst
        }
        lappend segments $segment
    }
    return $segments
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    return $bterm
}

# wire one chain from scan_in[bit] through the flops to a buffer on scan_out[bit]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
proc stitch {bit chain} {
    global block buffer_master
    set source [[port_net "scan_in\[$bit\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
    }
    set out [port_net "scan_out\[$bit\]"]
    set tied [$out getNet]
    set net [odb::dbNet_create $block "scan_out_$bit"]
    $out connect $net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    set loads [lmap pin [$tied getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {![llength $loads] && ![llength [$tied getBTerms]]} {
        foreach pin [$tied getITerms] { odb::dbInst_destroy [$pin getInst] }
        odb::dbNet_destroy $tied
    }
    puts "stitch: chain $bit has [llength $chain] flops"
}

set smp_segments [segments_of [dict get $flops smp_clk]]
set total [llength [dict get $flops smp_clk]]
set first {}
set second {}
foreach segment $smp_segments {
    if {[llength $first] < $total / 2} { lappend first {*}$segment } else { lappend second {*}$segment }
}
stitch 4 $first
stitch 5 $second
stitch 6 [concat {*}[segments_of [dict get $flops axi_clk]]]
stitch 7 [concat {*}[segments_of [dict get $flops rd_clk]]]
foreach clock [dict keys $flops] {
    if {$clock ni {smp_clk axi_clk rd_clk}} { error "stitch: flops on $clock belong to no chain" }
}
