source scripts/level_design.tcl
set mode $::env(REPORT_MODE)
set side $::env(REPORT_SIDE)
set reports $::env(REPORT_DIR)
file mkdir $reports

# the mode's sign-off constraints, derates included, on the extracted wires; clocks propagated, on-chip
# variation, and recovery, removal and clock gating checks, as sign-off times each mode and corner
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
source scripts/grade_period.tcl
check_grade_period report $mode
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

set delay [dict get {setup max hold min} $side]
set name ${design}_${mode}_${corner}_$side
set report $reports/$name.rpt
set summary [open $reports/$name.txt w]
proc summarize {label paths} {
    if {![llength $paths]} {
        puts $::summary [format "%-11s %-8s %-5s %-6s %-52s none" $::design $::mode $::corner $::side $label]
        return
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
    lassign $worst slack path
    puts $::summary [format "%-11s %-8s %-5s %-6s %-52s %8.3f  %s -> %s" $::design $::mode $::corner $::side $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst paths of each clock group
set output [open $report w]
puts $output "$design, mode $mode, $corner corner, $side: the worst paths of each path group, then of each port budget\n"
close $output
report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay $delay -group_path_count 1 -format end -digits 3 > $reports/$name.ends
set ends [read [set input [open $reports/$name.ends]]]
close $input
file delete $reports/$name.ends
set group ""
foreach line [split $ends \n] {
    if {[regexp {^\S+ group (.+)$} $line -> group]} continue
    if {$group ne "" && [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        puts $summary [format "%-11s %-8s %-5s %-6s %-52s %8.3f  to %s" $design $mode $corner $side "group $group" $slack $endpoint]
        set group ""
    }
}

# worst path of each port budget
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach budget $::env(REPORT_BUDGETS) {
    lassign $budget direction budget_ns patterns
    set ports [lmap port [get_ports $patterns] {
        if {[get_property $port direction] ne $direction || [get_full_name $port] in $clock_ports} continue
        set port
    }]
    set label "$direction budget $budget_ns ns: $patterns"
    set output [open $report a]
    puts $output "\nport budget, $label ([llength $ports] ports)"
    close $output
    if {![llength $ports]} {
        summarize $label {}
        continue
    }
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    report_checks $way $ports -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
    summarize $label [find_timing_paths $way $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
}
close $summary
puts [read [open $reports/$name.txt]]
