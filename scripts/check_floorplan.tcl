# openroad -exit scripts/check_floorplan.tcl, with CHECK_* in the environment
# CHECK_STAGE start judges the netlist with scan flops before placement and
# repair, placed judges the placed design and the flow's settings. Every target
# is printed as pass or FAIL, and any FAIL ends the run with an error.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : {}}] {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set failures 0
proc judge {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}]: $text"
    if {!$ok} { incr ::failures }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# follow a net back through buffers and inverter pairs to the pin or port that drives it
proc source_of {net} {
    set inverted 0
    while 1 {
        if {$net eq "NULL"} { return {none unconnected} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none [$net getName]] }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_inv_} [master_of $inst]]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} [master_of $inst]]} {
            return [list [expr {$inverted ? "inverted" : "pin"}] $inst [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

if {$::env(CHECK_STAGE) eq "start"} {

    # utilization with scan flops, before tree and repair
    set area 0.0
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {^sg13g2_df} [$master getName]]} { incr plain }
    }
    set core [$block getCoreArea]
    set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
    judge [expr {abs($utilization - $::env(CHECK_UTILIZATION)) <= 0.5}] \
        [format "starting utilization %.2f%% against %s%%" $utilization $::env(CHECK_UTILIZATION)]
    judge [expr {$plain == 0}] "$plain flops without a scan twin"

} else {

    # outline
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge [expr {abs($aspect / $::env(CHECK_ASPECT) - 1) <= 0.01}] \
        [format "outline %.2f x %.2f um, aspect %.3f against %s" [microns [$die dx]] [microns [$die dy]] $aspect $::env(CHECK_ASPECT)]

    # pins by edge
    set found {}
    foreach edge {north south east west} {
        set patterns [expr {[info exists ::env(CHECK_[string toupper $edge])] ? $::env(CHECK_[string toupper $edge]) : {}}]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set listed 0
            foreach pattern $patterns { if {[string match $pattern $name]} { set listed 1 } }
            if {!$listed} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set side [dict get {north yMax south yMin east xMax west xMin} $edge]
            dict incr found $edge
            if {[$box $side] != [$die $side]} { judge 0 "pin $name is not on the $edge edge" }
        }
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
    }
    set on_edges [tcl::mathop::+ {*}[dict values $found]]
    judge [expr {$on_edges == $signal_ports}] "$on_edges of $signal_ports signal pins judged by edge ([join $found {, }])"

    # supply pins on the top layer of the grid
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
        set layers [lsort -unique $layers]
        judge [expr {$layers eq [list $::env(CHECK_SUPPLY_LAYER)]}] "supply pin [$bterm getName] on [join $layers {, }]"
    }

    # routing layers of the flow and of the placed design
    set top_layer [[ord::get_db_tech] findLayer $::env(CHECK_TOP_LAYER)]
    set highest 0
    foreach file [glob $::env(CHECK_FLOW)/*.tcl] {
        set text [read [open $file]]
        foreach {line layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
            set upper [[ord::get_db_tech] findLayer [lindex [split $layers -] end]]
            judge [expr {[$upper getRoutingLevel] <= [$top_layer getRoutingLevel]}] "[file tail $file] routes signals on $layers"
            incr highest
        }
    }
    judge [expr {$highest > 0}] "$highest routing layer settings in $::env(CHECK_FLOW)"
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                    judge 0 "pin [$bterm getName] lies above $::env(CHECK_TOP_LAYER)"
                }
            }
        }
    }

    # cells inside the core, macros as planned
    set core [$block getCoreArea]
    set outside 0
    set macros 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            incr outside
        }
        if {[[$inst getMaster] isBlock]} {
            incr macros
            judge [expr {[$inst getOrient] in $::env(CHECK_MACRO_ORIENT)}] "macro [$inst getName] is [$inst getOrient]"
        }
    }
    judge [expr {$outside == 0}] "$outside cells outside the core"
    judge [expr {$macros == $::env(CHECK_MACROS_COUNT)}] "$macros macros against $::env(CHECK_MACROS_COUNT)"

    # scan chains, traced from each output back to its input
    set chained {}
    set lengths {}
    for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
        set out [$block findBTerm "$::env(CHECK_SCAN_OUT)\[$chain\]"]
        set in "$::env(CHECK_SCAN_IN)\[$chain\]"
        set length 0
        set from [source_of [$out getNet]]
        while {[lindex $from 0] eq "pin"} {
            lassign $from kind flop pin
            if {$pin ne "Q" || ![regexp {^sg13g2_sdf} [master_of $flop]] || [dict exists $chained [$flop getName]]} break
            dict set chained [$flop getName] $chain
            incr length
            set from [source_of [[$flop findITerm SCD] getNet]]
        }
        judge [expr {$from eq [list port $in] && $length > 0}] "chain $chain runs from $in through $length flops"
        lappend lengths $length
    }
    set flops 0
    set enabled 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_sdf} [master_of $inst]]} continue
        incr flops
        if {[source_of [[$inst findITerm SCE] getNet]] eq [list port $::env(CHECK_SCAN_ENABLE)]} { incr enabled }
    }
    judge [expr {[dict size $chained] == $flops}] "[dict size $chained] of $flops scan flops on a chain"
    judge [expr {$enabled == $flops}] "$enabled of $flops scan flops enabled by $::env(CHECK_SCAN_ENABLE)"
    judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths [join $lengths {, }]"
}

if {$failures} { error "$failures targets missed" }
