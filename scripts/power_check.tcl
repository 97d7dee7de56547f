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
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    incr flops
    set source [clock_source $pin]
    if {$source eq "gate"} { incr gated } else { dict lappend ungated $source [get_full_name $cell] }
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
foreach {run vcd log} $::env(CHECK_RUNS) {
    if {![file exists $vcd]} { error "no activity for the $run run: $vcd is missing" }
    if {![file exists $log]} { error "no log of the $run run: $log is missing" }
    set text [read [set file [open $log]]]
    close $file
    if {![regexp -line {^BENCH PASS} $text]} {
        record "FAIL $run run did not pass its bench, so its activity is not that of the specified behaviour"
        set failed 1
    }
    if {[regexp -line "^FIGURE ${run}_from_ns (\\d+)" $text -> from] && [regexp -line "^FIGURE ${run}_to_ns (\\d+)" $text -> to]} {
        cut_dump $vcd $from $reports/${run}_start.vcd
        cut_dump $vcd $to $reports/${run}_end.vcd
        set start_power [replay_power $run $reports/${run}_start.vcd]
        set end_power [replay_power $run $reports/${run}_end.vcd]
        set mean [expr {($end_power * $to - $start_power * $from) / ($to - $from)}]
        set window [format "from %d to %d ns" $from $to]
    } else {
        set mean [replay_power $run $vcd]
        set window "whole run"
    }
    dict set power $run $mean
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
if {$failed} { exit 1 }
