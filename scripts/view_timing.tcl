set role $::env(VIEW_ROLE)
set reports $::env(VIEW_REPORTS)
file mkdir $reports
if {$role eq "netlist"} {
    source scripts/level_design.tcl
} else {
    set design $::env(VIEW_DESIGN)
    set corner $::env(VIEW_CORNER)
    set views $::env(VIEW_DIR)
    set_thread_count $::env(VIEW_THREADS)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_liberty $platform/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
}
foreach file [list $views/$design.v $views/$design.lef $views/${design}_$corner.lib $::env(VIEW_SDC)] {
    if {![file exists $file]} { error "missing $file" }
}

# ports of the level, from its netlist
set ports {}
set input [open $views/$design.v]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
        lappend ports $direction $msb $lsb $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] && [llength $ports]} {
        break
    }
}
close $input
if {![llength $ports]} { error "no ports in $views/$design.v" }

if {$role eq "model"} {
    # the timing model as one cell of a wrapper, beside one register for each clock whose clock pin is annotated
    # with the arrival of the netlist's reference register, so that the same port budgets count from the same time
    read_lef $views/$design.lef
    read_liberty $views/${design}_$corner.lib
    set references {}
    set input [open $reports/references_$corner.txt]
    while {[gets $input line] >= 0} {
        lassign $line clock port early late
        dict set references $clock [list $port $early $late]
    }
    close $input
    if {![dict size $references]} { error "no reference registers in $reports/references_$corner.txt" }

    set wrapper $reports/${design}_wrapper.v
    set output [open $wrapper w]
    puts $output "module ${design}_wrapper ([join [lmap {direction msb lsb name} $ports { set name }] {, }]);"
    foreach {direction msb lsb name} $ports {
        puts $output "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
    }
    puts $output "  $design u_block ([join [lmap {direction msb lsb name} $ports { string cat .$name ($name) }] {, }]);"
    dict for {clock reference} $references {
        set port [lindex $reference 0]
        puts $output "  wire reference_clock_$clock;"
        puts $output "  sg13g2_buf_1 reference_delay_$clock (.A($port), .X(reference_clock_$clock));"
        puts $output "  sg13g2_dfrbpq_1 reference_$clock (.CLK(reference_clock_$clock), .D(1'b0), .RESET_B(1'b1));"
    }
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design ${design}_wrapper
    dict for {clock reference} $references {
        lassign $reference port early late
        set_assigned_delay -cell -from reference_delay_$clock/A -to reference_delay_$clock/X -min $early
        set_assigned_delay -cell -from reference_delay_$clock/A -to reference_delay_$clock/X -max $late
    }
}

# the view's constraints, with the port budgets counted from the mean clock arrival as sign-off counts them
if {$role eq "netlist"} { read_spef $spef }
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$role eq "netlist"} { read_spef $spef }
source scripts/grade_period.tcl
check_grade_period view func

# the reference register of each clock, for the model's wrapper
if {$role eq "netlist"} {
    set output [open $reports/references_$corner.txt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { error "no reference register for $name" }
        set pin [lindex $words $at+1]
        set sources [get_property $clock sources]
        puts $output [list $name [get_full_name [lindex $sources 0]] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        puts "view: $name counts its port budgets from [get_full_name $pin] at [get_property $pin arrival_max_rise] ns"
    }
    close $output
}

# worst setup and hold slack of the paths from each input and to each output; a port without a path has none
proc worst_slack {side direction port} {
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks [lmap path [find_timing_paths $way $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        get_property $path slack
    }]
    expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}
}
set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set timed {}
foreach {direction msb lsb name} $ports {
    set bits [list $name]
    if {$msb ne {}} {
        set bits {}
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$name\[$bit\]" }
    }
    foreach bit $bits {
        if {$bit in $clocks} continue
        set port [get_ports $bit]
        dict set timed $bit [list $direction [worst_slack max $direction $port] [worst_slack min $direction $port]]
    }
}
set output [open $reports/ports_${role}_$corner.txt w]
dict for {bit values} $timed { puts $output [list $bit {*}$values] }
close $output
report_checks -path_delay max -format end -group_path_count 5 -digits 3 > $reports/setup_${role}_$corner.rpt
report_checks -path_delay min -format end -group_path_count 5 -digits 3 > $reports/hold_${role}_$corner.rpt
if {$role eq "netlist"} {
    puts "view: netlist $corner timed"
    exit 0
}

# the model against the netlist, port by port and by group
# The limit is the hold uncertainty of 0.05 ns, the least margin that the constraints keep for what timing does
# not model: a view further off than that on one port could hide a hold miss at the chip or show one that is not.
set limit 0.05
set netlist {}
set input [open $reports/ports_netlist_$corner.txt]
while {[gets $input line] >= 0} { dict set netlist [lindex $line 0] [lrange $line 1 end] }
close $input
set failed 0
set output [open $reports/compare_$corner.txt w]
proc record {line} {
    puts "view: $line"
    puts $::output $line
}
set grouped {}
set overall 0.0
set overall_port ""
foreach {group patterns} $::env(VIEW_GROUPS) {
    set worst {}
    set largest 0.0
    set largest_port ""
    set count 0
    set untimed {}
    dict for {bit values} $netlist {
        if {[dict exists $grouped $bit] || ![llength [lmap pattern $patterns { if {![string match $pattern $bit]} continue; set pattern }]]} continue
        dict set grouped $bit $group
        incr count
        if {![dict exists $timed $bit]} {
            record "FAIL $corner $group $bit is no port of the model"
            incr failed
            continue
        }
        foreach side {max min} at {1 2} {
            set in_netlist [lindex $values $at]
            set in_model [lindex [dict get $timed $bit] $at]
            if {$in_netlist eq "none" && $in_model eq "none"} {
                lappend untimed $bit/$side
                continue
            }
            if {"none" in [list $in_netlist $in_model]} {
                record [format "FAIL %s %s %s %s path only in the %s" $corner $group $bit \
                    [expr {$side eq "max" ? "setup" : "hold"}] [expr {$in_netlist eq "none" ? "model" : "netlist"}]]
                incr failed
                continue
            }
            set difference [expr {$in_model - $in_netlist}]
            if {abs($difference) > abs($largest) || $largest_port eq ""} {
                set largest $difference
                set largest_port "$bit [expr {$side eq "max" ? "setup" : "hold"}]"
            }
            if {abs($difference) > abs($overall) || $overall_port eq ""} {
                set overall $difference
                set overall_port "$bit [expr {$side eq "max" ? "setup" : "hold"}] ($group)"
            }
            if {abs($difference) > $limit} {
                record [format "FAIL %s %s %s %s slack %.3f in the model, %.3f in the netlist" $corner $group $bit \
                    [expr {$side eq "max" ? "setup" : "hold"}] $in_model $in_netlist]
                incr failed
            }
            foreach source {netlist model} value [list $in_netlist $in_model] {
                set key $side/$source
                if {![dict exists $worst $key] || $value < [dict get $worst $key]} { dict set worst $key $value }
            }
        }
    }
    if {!$count} {
        record "FAIL $corner $group matches no port"
        incr failed
        continue
    }
    set line [format "%s %s ports %d" $corner $group $count]
    foreach side {max min} label {setup hold} {
        foreach source {netlist model} {
            set value none
            if {[dict exists $worst $side/$source]} { set value [format %.3f [dict get $worst $side/$source]] }
            append line " ${label}_$source $value"
        }
    }
    append line [format " largest %+.4f at %s" $largest $largest_port]
    if {[llength $untimed]} { append line " untimed [join $untimed ,]" }
    record $line
}
set others [lmap bit [dict keys $netlist] { if {[dict exists $grouped $bit]} continue; set bit }]
if {[llength $others]} { record "$corner not compared: [join $others { }]" }
record [format "%s %s largest difference %+.4f ns at %s, limit %.3f ns" [expr {$failed ? "FAIL" : "pass"}] $corner \
    $overall $overall_port $limit]
close $output
if {$failed} { exit 1 }
