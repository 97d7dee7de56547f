source scripts/flat_design.tcl
set reports $::env(CHECK_REPORTS)
file mkdir $reports
set out [open $reports/power_summary.txt w]
set failed 0

proc record {line} {
    puts "power: $line"
    puts $::out $line
}

# clock gating share over both levels: a flop is gated when every path from the clock root to its
# clock pin passes a clock gate's output; buffers and inverters of the tree are walked through
proc clock_source {pin} {
    global sources
    set key [get_full_name $pin]
    if {[dict exists $sources $key]} { return [dict get $sources $key] }
    set drivers {}
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} { lappend drivers [$edge from_pin] }
        }
        $edges finish
    }
    set found port
    if {[llength $drivers] != 1} {
        set found "undriven"
    } else {
        set driver [lindex $drivers 0]
        if {![$driver is_top_level_port]} {
            set cell [$driver instance]
            if {[get_property $cell is_clock_gate]} {
                set found gate
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set found [clock_source [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
            } else {
                set found "logic [get_property $cell ref_name]"
            }
        }
    }
    dict set sources $key $found
    return $found
}
set sources {}
set flops 0
set gated 0
set ungated {}
set level_flops {}
set level_gated {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    incr flops
    set source [clock_source $pin]
    set level [expr {[regexp {^(u_chan\d)/} [get_full_name $cell] -> partition] ? $partition : "top"}]
    dict incr level_flops $level
    if {$source eq "gate"} {
        incr gated
        dict incr level_gated $level
    } else {
        dict lappend ungated $source [get_full_name $cell]
    }
}
if {$flops == 0} { error "no flops found" }
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= 90.0 ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
record [format "%s gating flops %d gated %d share %.1f%%" $verdict $flops $gated $share]
set list [open $reports/ungated.txt w]
dict for {source cells} $ungated {
    record [format "  ungated behind %s: %d" $source [llength $cells]]
    foreach cell $cells { puts $list "$source $cell" }
}
close $list

# classes of cells for the report: each clock's registers, its tree and the logic in front of its registers
# The tree is walked from the register clock pins back through buffers, inverters and clock gates, and the
# logic is the fan-in of the registers' data pins; logic in front of registers of two clocks is shared.
set reporting [info exists ::env(CHECK_POWER_REPORT)]
set classes {}
proc plain {name} { string map {\\ {}} $name }
proc tree_walk {clock pins} {
    set pending $pins
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ne "wire"} continue
                set driver [$edge from_pin]
                if {[$driver is_top_level_port]} continue
                set cell [$driver instance]
                set name [plain [get_full_name $cell]]
                if {[dict exists $::classes $name]} continue
                if {[get_property $cell is_clock_gate]} {
                    dict set ::classes $name "$clock clock tree"
                    lappend pending [get_pins -of_objects $cell -filter "name == CLK"]
                } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    dict set ::classes $name "$clock clock tree"
                    lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
                }
            }
            $edges finish
        }
    }
}
if {$reporting} {
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} { dict set classes [plain [get_full_name $cell]] memories }
    }
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        foreach cell [all_registers -clock $name -edge_triggered -cells] {
            if {![dict exists $classes [plain [get_full_name $cell]]]} { dict set classes [plain [get_full_name $cell]] "$name registers" }
        }
        tree_walk $name [all_registers -clock $name -edge_triggered -clock_pins]
    }
    set logic {}
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        foreach cell [get_fanin -to [all_registers -clock $name -edge_triggered -data_pins] -only_cells] {
            set cell_name [plain [get_full_name $cell]]
            if {$cell_name eq "" || [dict exists $classes $cell_name]} continue
            dict set logic $cell_name [expr {[dict exists $logic $cell_name] && [dict get $logic $cell_name] ne $name ? "shared" : $name}]
        }
    }
    dict for {cell_name clock} $logic {
        dict set classes $cell_name [expr {$clock eq "shared" ? "logic shared by clocks" : "$clock logic"}]
    }
}

# power of each level and class from one replay, in watts
proc split_power {} {
    if {!$::reporting} { return {} }
    report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] -format json -digits 6 \
        > $::reports/instances.json
    set text [read [set file [open $::reports/instances.json]]]
    close $file
    set split {}
    set pattern {"name": "([^"]*)",\s*"internal": [^,]*,\s*"switching": [^,]*,\s*"leakage": [^,]*,\s*"total": ([-+.e0-9]+)}
    foreach {-> name watts} [regexp -all -inline $pattern $text] {
        set name [plain $name]
        set level [expr {[regexp {^(u_chan\d)/} $name -> partition] ? $partition : "top"}]
        set class [expr {[dict exists $::classes $name] ? [dict get $::classes $name] : "other"}]
        set keys [list "class $class"]
        if {$class ne "memories"} { lappend keys "level $level" }
        foreach key $keys {
            dict set split $key [expr {[dict exists $split $key] ? [dict get $split $key] + $watts : $watts}]
        }
    }
    if {![dict size $split]} { error "unreadable instance power report $::reports/instances.json" }
    return $split
}

# activity of each bench run on the netlist; the hook, where given, replays the run's ports through
# the netlist, else the dump must hold the netlist's own pins
if {[info exists ::env(CHECK_ACTIVITY_HOOK)]} {
    source $::env(CHECK_ACTIVITY_HOOK)
} else {
    proc load_activity {vcd scope} { read_vcd -scope $scope $vcd }
}

proc standard_cell_power {} {
    with_output_to_variable text {report_power -format json}
    set watts {}
    foreach group {Macro Pad Total} {
        if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-+.e0-9\]+)" $text -> value]} {
            error "unreadable power report: $text"
        }
        dict set watts $group $value
    }
    expr {[dict get $watts Total] - [dict get $watts Macro] - [dict get $watts Pad]}
}

# a copy of a dump cut at a time in ns, so that the replay ends there
proc cut_dump {vcd time copy} {
    set input [open $vcd]
    set output [open $copy w]
    set scale ""
    set cut ""
    while {[gets $input line] >= 0} {
        if {$scale eq "" && [regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> number unit]} {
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

# sample period of a bench run from its dump: the mean time between smp_clk's first 21 rising edges
proc dump_period {vcd} {
    set input [open $vcd]
    set scale ""
    set code ""
    set now 0
    set rises {}
    while {[llength $rises] < 21 && [gets $input line] >= 0} {
        if {$scale eq "" && [regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $line -> number unit]} {
            set scale [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
        } elseif {$code eq "" && [regexp {^\$var\s+\S+\s+1\s+(\S+)\s+smp_clk\s} $line -> found]} {
            set code $found
        } elseif {[regexp {^#(\d+)} $line -> now]} {
            continue
        } elseif {$code ne "" && $line eq "1$code"} {
            lappend rises $now
        }
    }
    close $input
    if {$scale eq "" || [llength $rises] < 21} { error "$vcd has no timescale or fewer than 21 rising edges of smp_clk" }
    expr {([lindex $rises end] - [lindex $rises 0]) * $scale / 20.0}
}

# mean standard-cell power of one replay, with its activity checked
proc replay_power {run vcd} {
    global failed
    load_activity $vcd $::env(CHECK_VCD_SCOPE)

    # Sign-off's power check wants activity on 95% of the pins, and so does this one.
    with_output_to_variable annotation report_activity_annotation
    set counts {}
    foreach {-> source count} [regexp -all -inline -line {^\s*(\w[\w ]*?)\s+(\d+)\s*$} $annotation] {
        dict set counts $source $count
    }
    if {![dict exists $counts unannotated]} { error "unreadable activity report: $annotation" }
    set pins [tcl::mathop::+ {*}[dict values $counts]]
    set missing [expr {100.0 * [dict get $counts unannotated] / $pins}]
    dict set ::annotated $run [expr {100.0 - $missing}]
    if {$missing > 5.0} {
        record [format "FAIL %s run leaves %.1f%% of pins without activity" $run $missing]
        set failed 1
    }
    return [standard_cell_power]
}

# A run whose bench prints its window (FIGURE RUN_from_ns and RUN_to_ns) is judged on that window
# alone: the replay is cut at both ends, and the energy up to the start is taken from that up to the
# end. Each cut may be off by part of a clock cycle, since the replay counts whole cycles.
set power {}
set annotated {}
set splits {}
set windows {}
foreach {run vcd log} $::env(CHECK_RUNS) {
    if {![file exists $vcd]} { error "no activity for the $run run: $vcd is missing" }
    if {![file exists $log]} { error "no log of the $run run: $log is missing" }
    set text [read [set file [open $log]]]
    close $file
    if {![regexp -line {^BENCH PASS} $text]} {
        record "FAIL $run run did not pass its bench, so its activity is not that of the specified behaviour"
        set failed 1
    }

    # The bench takes its sample period from the command line, and a run at another grade's period gives
    # another activity. Within 1%, as sign-off holds its benches to the design's periods.
    set dumped [dump_period $vcd]
    set timed [get_property [get_clocks smp_clk] period]
    if {abs($dumped - $timed) > 0.01 * $timed} {
        record [format "FAIL %s run dumped at an smp_clk period of %.3f ns, not the constraints' %.3f ns" $run $dumped $timed]
        set failed 1
    } else {
        record [format "pass %s run dumped at an smp_clk period of %.3f ns, the constraints' %.3f ns" $run $dumped $timed]
    }

    if {[regexp -line "^FIGURE ${run}_from_ns (\\d+)" $text -> from] && [regexp -line "^FIGURE ${run}_to_ns (\\d+)" $text -> to]} {
        cut_dump $vcd $from $reports/${run}_start.vcd
        cut_dump $vcd $to $reports/${run}_end.vcd
        set start_power [replay_power $run $reports/${run}_start.vcd]
        set start_split [split_power]
        set end_power [replay_power $run $reports/${run}_end.vcd]
        set end_split [split_power]
        set mean [expr {($end_power * $to - $start_power * $from) / ($to - $from)}]
        set split [dict map {key watts} $end_split {
            expr {($watts * $to - ([dict exists $start_split $key] ? [dict get $start_split $key] : 0.0) * $from) / ($to - $from)}
        }]
        set window [format "from %d to %d ns" $from $to]
    } else {
        set mean [replay_power $run $vcd]
        set split [split_power]
        set window "whole run"
    }
    dict set power $run $mean
    dict set splits $run $split
    dict set windows $run $window
    report_power > $reports/power_$run.rpt
    record [format "%s standard cells %.3f mW, %s" $run [expr {1e3 * $mean}] $window]
}

# idle against sustained capture
foreach run {idle workload} {
    if {![dict exists $power $run]} { error "no $run run named" }
}
set ratio [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
set verdict [expr {$ratio <= 15.0 ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
record [format "%s idle %.3f mW is %.1f%% of sustained capture %.3f mW" $verdict \
    [expr {1e3 * [dict get $power idle]}] $ratio [expr {1e3 * [dict get $power workload]}]]
close $out

# the report: each run's source, power by level and by clock, gating by level, and what is estimated
if {$reporting} {
    set report [open $::env(CHECK_POWER_REPORT) w]
    proc line {args} { puts $::report [format {*}$args] }
    proc milliwatts {run key} {
        expr {[dict exists $::splits $run $key] ? 1e3 * [dict get $::splits $run $key] : 0.0}
    }
    line "Idle against sustained-capture power, standard cells, %s corner with extracted parasitics" $corner
    line "netlists %s and %s (partitions u_chan0 to u_chan3)" $top_netlist $partition_netlist
    line ""
    line "activity: each run of the top-level testbench on the RTL, its ports replayed through both netlists"
    foreach {run vcd log} $::env(CHECK_RUNS) {
        set text [read [set file [open $log]]]
        close $file
        set bench [expr {[regexp -line {^BENCH PASS.*$} $text verdict] ? $verdict : "no BENCH PASS line"}]
        line "  %-9s %s, %s, %.1f%% of pins annotated, %s" $run $vcd [dict get $windows $run] [dict get $annotated $run] $bench
    }
    line ""
    line "%-30s %10s %12s %8s" "by level" "idle mW" "capture mW" "idle"
    foreach level {top u_chan0 u_chan1 u_chan2 u_chan3} {
        set idle [milliwatts idle "level $level"]
        set capture [milliwatts workload "level $level"]
        line "%-30s %10.3f %12.3f %7.1f%%" [expr {$level eq "top" ? "top, own cells" : "partition $level"}] $idle $capture \
            [expr {$capture > 0 ? 100.0 * $idle / $capture : 0.0}]
    }
    set idle_all [expr {1e3 * [dict get $power idle]}]
    set capture_all [expr {1e3 * [dict get $power workload]}]
    line "%-30s %10.3f %12.3f %7.1f%%" "standard cells, both levels" $idle_all $capture_all [expr {100.0 * $idle_all / $capture_all}]
    set idle_cells 0.0
    set capture_cells 0.0
    foreach level {top u_chan0 u_chan1 u_chan2 u_chan3} {
        set idle_cells [expr {$idle_cells + [milliwatts idle "level $level"]}]
        set capture_cells [expr {$capture_cells + [milliwatts workload "level $level"]}]
    }
    line "%-30s %10.3f %12.3f" "  the cells above, added up" $idle_cells $capture_cells
    line ""
    line "%-30s %10s %12s %8s" "by clock" "idle mW" "capture mW" "idle"
    proc by_clock {label classes} {
        set idle 0.0
        set capture 0.0
        foreach class $classes {
            set idle [expr {$idle + [milliwatts idle "class $class"]}]
            set capture [expr {$capture + [milliwatts workload "class $class"]}]
        }
        line "%-30s %10.3f %12.3f %7.1f%%" $label $idle $capture [expr {$capture > 0 ? 100.0 * $idle / $capture : 0.0}]
    }
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        by_clock $name [list "$name registers" "$name clock tree" "$name logic"]
        foreach kind {registers "clock tree" logic} { by_clock "  $kind" [list "$name $kind"] }
    }
    by_clock "logic shared by clocks" [list "logic shared by clocks"]
    by_clock "other cells" [list other]
    line ""
    line "%-30s %10.3f %12.3f   estimate" "memories (macros)" [milliwatts idle "class memories"] [milliwatts workload "class memories"]
    line ""
    line "%-30s %10s %12s %8s" "flops behind clock gates" "flops" "gated" "share"
    foreach level {top u_chan0 u_chan1 u_chan2 u_chan3} {
        if {![dict exists $level_flops $level]} continue
        set count [dict get $level_flops $level]
        set behind [expr {[dict exists $level_gated $level] ? [dict get $level_gated $level] : 0}]
        line "%-30s %10d %12d %7.1f%%" [expr {$level eq "top" ? "top, own flops" : "partition $level"}] $count $behind [expr {100.0 * $behind / $count}]
    }
    line "%-30s %10d %12d %7.1f%%" "both levels" $flops $gated $share
    line ""
    line "estimates and models"
    line "  The memories' power rests on the kit's memory models at this corner and on read data that the replay"
    line "  does not simulate, so the memory line above is an estimate and is left out of every other figure."
    line "  The partitions are timed and replayed as their routed netlists; their timing views carry no power and"
    line "  are not used here. Standard cells use the kit's %s library; glitches are not counted." $corner
    line "  By clock, each cell counts once: registers by their clock, the tree from their clock pins back through"
    line "  buffers, inverters and clock gates, and the logic in the fan-in of their data pins. Logic in front of"
    line "  registers of two clocks is shared; the rest (ties, fill, port logic with no register behind it) is other."
    close $report
}
if {$failed} { exit 1 }
