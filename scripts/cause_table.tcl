set step $::env(CAUSES_STEP)
set out $::env(CAUSES_OUT)
file mkdir $out

proc plain {name} { string map {\\ {}} $name }

proc csv_line {channel args} {
    puts $channel [join [lmap field $args { expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field} }] ,]
}

if {$step eq "cells"} {
    set_thread_count $::env(CAUSES_THREADS)
    foreach file [list $::env(CAUSES_DB) $::env(CAUSES_NETLIST) {*}$::env(CAUSES_STAGES)] {
        if {![file exists $file]} { error "missing $file" }
    }
    read_db $::env(CAUSES_DB)
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # instances of the synthesized netlist by name
    set synthesized {}
    set file [open $::env(CAUSES_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^  ([A-Za-z]\w*) (\\\S+|\S+) +\($} $line -> master name]} {
            dict set synthesized [string trimleft $name \\] $master
        }
    }
    close $file
    if {[dict size $synthesized] == 0} { error "no instances read from $::env(CAUSES_NETLIST)" }
    puts "causes: [dict size $synthesized] instances in the synthesized netlist"

    # instances of each stage database, from its DEF, in flow order
    set stage_masters {}
    set stage_names {}
    foreach def $::env(CAUSES_STAGES) {
        set stage [file tail [file dirname $def]]
        lappend stage_names $stage
        set masters {}
        set file [open $def]
        set inside 0
        while {[gets $file line] >= 0} {
            if {!$inside} {
                set inside [string match "COMPONENTS *" $line]
                if {[string match "NETS *" $line]} break
                continue
            }
            if {[string match "END COMPONENTS*" $line]} break
            if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} { dict set masters [plain $name] $master }
        }
        close $file
        if {[dict size $masters] == 0} { error "no components read from $def" }
        dict set stage_masters $stage $masters
        puts "causes: [dict size $masters] instances in stage $stage"
    }
    set baseline [lindex $stage_names 0]

    # cells of the routed top; fill is left out, as in the cell area that sign-off reports
    proc area_of {master} {
        expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
    }
    proc area_by_name {name} { area_of [[ord::get_db] findMaster $name] }
    set buffer_pattern {^sg13g2_(buf|dlygate)}

    set masters [open $out/masters.csv w]
    csv_line $masters master area
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] { csv_line $masters [$master getName] [format %.4f [area_of $master]] }
    }
    close $masters

    set cells [open $out/cells.csv w]
    csv_line $cells name master area stage synthesized_master baseline_master baseline_area
    set routed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        set name [plain [$inst getName]]
        dict set routed $name 1
        if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} $master_name]} continue
        if {[dict exists $synthesized $name]} {
            set stage synthesis
        } else {
            set stage ""
            foreach candidate $stage_names {
                if {[dict exists $stage_masters $candidate $name]} {
                    set stage $candidate
                    break
                }
            }
            if {$stage eq ""} { set stage [lindex $stage_names end] }
        }
        set synthesized_master [expr {[dict exists $synthesized $name] ? [dict get $synthesized $name] : ""}]
        set baseline_master [expr {[dict exists $stage_masters $baseline $name] ? [dict get $stage_masters $baseline $name] : ""}]
        set baseline_area [expr {$baseline_master eq "" ? "" : [format %.4f [area_by_name $baseline_master]]}]
        csv_line $cells $name $master_name [format %.4f [area_of $master]] $stage $synthesized_master $baseline_master $baseline_area
    }

    # synthesized cells that layout removed, with the stage where each was last seen
    set removed [open $out/removed.csv w]
    csv_line $removed name synthesized_master area last_stage baseline_master baseline_area
    dict for {name master} $synthesized {
        if {[dict exists $routed $name]} continue
        set object [[ord::get_db] findMaster $master]
        if {$object eq "NULL"} { error "unknown master $master of $name" }
        if {[$object isBlock]} { error "block $name is missing from the routed top" }
        set last synthesis
        foreach stage $stage_names {
            if {[dict exists $stage_masters $stage $name]} { set last $stage }
        }
        set baseline_master [expr {[dict exists $stage_masters $baseline $name] ? [dict get $stage_masters $baseline $name] : ""}]
        set baseline_area [expr {$baseline_master eq "" ? "" : [format %.4f [area_by_name $baseline_master]]}]
        csv_line $removed $name $master [format %.4f [area_of $object]] $last $baseline_master $baseline_area
    }
    close $removed
    close $cells
    unset stage_masters

    # clock of each register clock pin, through the tree's buffers and the clock gates up to a port
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        return ""
    }
    proc clock_of_net {net} {
        global net_clocks
        set key [$net getName]
        if {[info exists net_clocks($key)]} { return $net_clocks($key) }
        set clock ""
        set driver [driver_of $net]
        if {$driver eq ""} {
            set clock none
        } elseif {[string match *dbBTerm* $driver]} {
            set clock [$driver getName]
        } else {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set input ""
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set input [$inst findITerm A]
            } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
                set input [$inst findITerm CLK]
            }
            set clock [expr {$input eq "" || [$input getNet] eq "NULL" ? "logic" : [clock_of_net [$input getNet]]}]
        }
        set net_clocks($key) $clock
        return $clock
    }
    array set net_clocks {}
    proc clock_of_inst {inst} {
        if {[[$inst getMaster] isBlock]} { return smp_clk }
        foreach pin {CLK A_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [clock_of_net [$iterm getNet]] }
        }
        return ""
    }

    # Buffer trees: from every driver that is not a buffer or delay cell, down through buffers and delay
    # cells to the loads. A buffer belongs to exactly one tree, and each tree is written with its origin
    # (the driver, or what drives it through inverters) and every load, with their clocks.
    proc is_buffer {inst} { regexp $::buffer_pattern [[$inst getMaster] getName] }
    proc endpoint_name {object} {
        if {[string match *dbBTerm* $object]} { return [list [$object getName] port [$object getName]] }
        set inst [$object getInst]
        list [plain [$inst getName]] [[$inst getMaster] getName] [[$object getMTerm] getName]
    }

    # origin through inverters and buffers, where the driver is one
    proc origin_of {driver} {
        set seen 0
        while {![string match *dbBTerm* $driver] && [incr seen] < 64} {
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} break
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set next [driver_of [$input getNet]]
            if {$next eq ""} break
            set driver $next
        }
        return $driver
    }

    set trees [open $out/trees.csv w]
    set loads [open $out/loads.csv w]
    set members [open $out/members.csv w]
    csv_line $trees tree driver driver_master driver_pin origin origin_master origin_pin origin_clock buffers nets wire_um
    csv_line $loads tree name master pin clock parent
    csv_line $members tree name parent
    set tree 0
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    proc wire_length {net} {
        set wire [$net getWire]
        if {$wire eq "NULL"} { return 0 }
        set length 0
        $::itr begin $wire
        while {[$::itr next $::shape]} {
            if {[$::shape isVia]} continue
            set length [expr {$length + abs(([$::shape xMax] - [$::shape xMin]) - ([$::shape yMax] - [$::shape yMin]))}]
        }
        return $length
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        if {![string match *dbBTerm* $driver] && [is_buffer [$driver getInst]]} continue
        incr tree
        set buffers 0
        set net_count 0
        set length 0
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
            set parent [lindex [endpoint_name [driver_of $current]] 0]
            incr net_count
            set length [expr {$length + [wire_length $current]}]
            foreach iterm [$current getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    incr buffers
                    csv_line $members $tree [plain [$inst getName]] $parent
                    set output [$inst findITerm X]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                } else {
                    lassign [endpoint_name $iterm] name master pin
                    set clock [expr {[regexp {^(D|SCD|SCE|GATE|RESET_B|SET_B|A_.*)$} $pin] || [[$inst getMaster] isBlock] ? [clock_of_inst $inst] : ""}]
                    csv_line $loads $tree $name $master $pin $clock $parent
                }
            }
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] ne "INPUT"} { csv_line $loads $tree [$bterm getName] port [$bterm getName] "" $parent }
            }
        }
        lassign [endpoint_name $driver] driver_name driver_master driver_pin
        set origin [origin_of $driver]
        lassign [endpoint_name $origin] origin_name origin_master origin_pin
        set origin_clock [expr {[string match *dbBTerm* $origin] ? "" : [clock_of_inst [$origin getInst]]}]
        csv_line $trees $tree $driver_name $driver_master $driver_pin $origin_name $origin_master $origin_pin $origin_clock \
            $buffers $net_count [format %.1f [expr {double($length) / $dbu}]]
    }
    close $trees
    close $loads
    close $members
    puts "causes: $tree driver trees"

    # routed length of every signal and clock net by layer
    set nets [open $out/nets.csv w]
    csv_line $nets name type layer length_um
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set by_layer {}
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} continue
            dict incr by_layer [[$shape getTechLayer] getName] \
                [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))}]
        }
        dict for {layer length} $by_layer {
            csv_line $nets [plain [$net getName]] $type $layer [format %.2f [expr {double($length) / $dbu}]]
        }
    }
    close $nets
    puts "causes: cells, trees and nets written to $out"
} elseif {$step eq "power"} {
    source scripts/flat_design.tcl
    if {[info exists ::env(CHECK_ACTIVITY_HOOK)]} {
        source $::env(CHECK_ACTIVITY_HOOK)
    } else {
        proc load_activity {vcd scope} { read_vcd -scope $scope $vcd }
    }

    # the top's own cells, without the partitions and memories
    set own {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical] || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {[regexp {^sg13g2_(fill|decap)} [get_property $cell ref_name]]} continue
        lappend own $cell
    }
    if {[llength $own] == 0} { error "no cells of the top found" }
    puts "causes: [llength $own] cells of the top"

    # power of every own cell in one replay, in watts
    proc own_power {} {
        with_output_to_variable text { report_power -instances $::own -format json -digits 8 }
        set power {}
        set pattern {"name": "([^"]*)",\s*"internal": [^,]*,\s*"switching": [^,]*,\s*"leakage": [^,]*,\s*"total": ([-+.e0-9]+)}
        foreach {-> name watts} [regexp -all -inline $pattern $text] { dict set power [plain $name] $watts }
        if {[dict size $power] != [llength $::own]} {
            error "instance power report holds [dict size $power] of [llength $::own] cells"
        }
        return $power
    }

    # a copy of a dump cut at a time in ns, so that the replay ends there
    proc cut_dump {vcd time copy} {
        set input [open $vcd]
        set output [open $copy w]
        set cut ""
        while {[gets $input line] >= 0} {
            if {$cut eq "" && [regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> number unit]} {
                set scale [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
                set cut [expr {wide(round($time / $scale))}]
            }
            if {$cut ne "" && [regexp {^#(\d+)} $line -> now] && $now > $cut} break
            puts $output $line
        }
        close $input
        if {$cut eq ""} { error "$vcd has no timescale" }
        puts $output "#$cut"
        close $output
    }

    # Each run is judged as the power check judges it: a run whose bench prints its window is replayed up to
    # both ends, and the energy up to the start is taken from that up to the end.
    set table [open $out/power.csv w]
    csv_line $table run name watts
    foreach {run vcd log} $::env(CAUSES_RUNS) {
        foreach file [list $vcd $log] {
            if {![file exists $file]} { error "missing $file for the $run run" }
        }
        set text [read [set file [open $log]]]
        close $file
        if {![regexp -line {^BENCH PASS} $text]} { error "the $run run did not pass its bench ($log)" }
        if {[regexp -line "^FIGURE ${run}_from_ns (\\d+)" $text -> from] && [regexp -line "^FIGURE ${run}_to_ns (\\d+)" $text -> to]} {
            cut_dump $vcd $from $out/${run}_start.vcd
            cut_dump $vcd $to $out/${run}_end.vcd
            load_activity $out/${run}_start.vcd $::env(CHECK_VCD_SCOPE)
            set start [own_power]
            load_activity $out/${run}_end.vcd $::env(CHECK_VCD_SCOPE)
            set end [own_power]
            dict for {name watts} $end {
                csv_line $table $run $name [expr {($watts * $to - [dict get $start $name] * $from) / ($to - $from)}]
            }
            puts "causes: $run run from $from to $to ns"
        } else {
            load_activity $vcd $::env(CHECK_VCD_SCOPE)
            dict for {name watts} [own_power] { csv_line $table $run $name $watts }
            puts "causes: $run run, whole"
        }
    }
    close $table
} else {
    error "unknown step $step"
}
