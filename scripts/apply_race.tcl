source flow/burgas_ddc/settings.tcl

# one corner and one mode in each session, on extracted wires, as sign-off times them
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set mode $::env(SIGNOFF_MODE)
set report_file $::env(REPORT_OUT)
foreach file [list $::env(FLOW_IN) $::env(FLOW_SPEF) {*}$::env(FLOW_SDC) {*}[libs_of $corner]] {
    if {![file exists $file]} { error "apply race: missing $file" }
}
set_thread_count $::env(FLOW_THREADS)
read_libraries
read_db $::env(FLOW_IN)

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
read_spef $::env(FLOW_SPEF)
source scripts/grade_period.tcl
check_grade_period "apply race" $mode

# nets without parasitics would be timed as ideal wires, so none may lie on a path that is reported
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "apply race: unreadable parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
}
proc check_annotated {paths} {
    foreach path $paths {
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[dict exists $::unannotated $name]} { error "apply race: $name drives a net without parasitics" }
        }
    }
}

# shadow flops, the staging flops that feed them, and the reset synchronizer that clears those
set shadow_flops [get_cells -quiet u_shadow_config.cfg_*]
set shadow_data [get_pins -quiet -of_objects $shadow_flops -filter "name == D"]
if {[llength $shadow_data] == 0} { error "apply race: no shadow flops found" }

set staging_clocks [get_fanin -to $shadow_data -startpoints_only -flat]
foreach pin $staging_clocks {
    if {![string match u_config_regs.*/CLK [get_full_name $pin]]} {
        error "apply race: the shadow copy is fed from [get_full_name $pin], not from a staging flop"
    }
}
set staging_flops [get_cells -of_objects $staging_clocks]
set staging_resets [get_pins -of_objects $staging_flops -filter "name == RESET_B"]
if {[llength $staging_resets] != [llength $staging_flops]} {
    error "apply race: [llength $staging_flops] staging flops but [llength $staging_resets] reset pins"
}

set reset_starts [get_fanin -to $staging_resets -startpoints_only -flat]
foreach pin $reset_starts {
    if {![string match u_reset_control.u_axi_rst_sync.*/CLK [get_full_name $pin]]} {
        error "apply race: the staging flops are also cleared from [get_full_name $pin]"
    }
}
if {[llength $reset_starts] == 0} { error "apply race: no reset synchronizer found before the staging flops" }
puts [format "apply race: %d shadow flops fed by %d staging flops, cleared from %s" [llength $shadow_data] \
    [llength $staging_flops] [join [lmap pin $reset_starts { get_full_name $pin }] ", "]]

# hold of the crossing's other endpoints, which no exception may reach: the command flops and the refusal verdicts
set lines {}
foreach {group names} {
    command {u_command_bridge.command_strobe* u_command_bridge.toggle_seen*}
    verdict {u_shadow_config.refuse_*_q* u_shadow_config.enable_differs_q*}
} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet $names] -filter "name == D"]
    if {[llength $pins] == 0} { error "apply race: no $group flops found" }
    set paths [find_timing_paths -path_delay min -from [get_clocks axi_clk] -to $pins -group_path_count 100000 \
                   -endpoint_path_count 1]
    if {[llength $paths] < [llength $pins]} {
        set missing [expr {[llength $pins] - [llength $paths]}]
        error "apply race: $missing of [llength $pins] $group flops have no hold check from axi_clk"
    }
    check_annotated $paths
    set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    lappend lines [format "apply race: %s %s hold from axi_clk kept at %d %s flops, worst %.3f ns" $mode $corner \
        [llength $paths] $group $worst]
}

# the staging flops' clock-to-output paths, which the hold exception covers
set excepted [find_timing_paths -path_delay min -from $staging_clocks -to $shadow_data -group_path_count 100000 \
                  -endpoint_path_count 1]
lappend lines [format "apply race: %s %s staging to shadow hold timed at %d of %d shadow flops" $mode $corner \
    [llength $excepted] [llength $shadow_data]]

# The reset-clear race. The synchronized reset falls just after an axi_clk edge, and where an apply acts at the
# same edge the shadow flops must take the staging values before the clear reaches them through the staging
# flops' clear-to-output arcs, which the timer leaves out unless told.
set sta_preset_clear_arcs_enabled 1
set paths [find_timing_paths -path_delay min -from $reset_starts -through $staging_resets -to $shadow_data \
               -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "apply race: no path from the reset synchronizer through the staging flops' clear to the shadow copy"
}
if {[llength $paths] < [llength $shadow_data]} {
    error "apply race: [expr {[llength $shadow_data] - [llength $paths]}] shadow flops have no reset-clear path"
}
check_annotated $paths
set worst [lindex $paths 0]
foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
}
foreach {property clock} {startpoint_clock axi_clk endpoint_clock smp_clk} {
    if {[get_name [get_property $worst $property]] ne $clock} {
        error "apply race: the worst path's $property is not $clock"
    }
}
set margin [get_property $worst slack]
set through {}
foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {[get_name $pin] eq "RESET_B"} { set through [get_full_name $pin] }
}
lappend lines [format "apply race: %s %s reset-clear hold margin %.3f ns at %s through %s, %d paths" $mode $corner \
    $margin [get_full_name [get_property $worst endpoint]] $through [llength $paths]]

set report [open $report_file w]
foreach line $lines {
    puts $line
    puts $report $line
}
puts $report "\nworst reset-clear paths by endpoint"
set ranked [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}]]
foreach entry [lrange $ranked 0 9] {
    puts $report [format "%8.3f  %s" {*}$entry]
}
close $report
report_checks -path_delay min -from $reset_starts -through $staging_resets -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_file

if {$margin < 0} {
    puts "apply race: FAIL, the clear reaches the shadow copy [format %.3f [expr {-$margin}]] ns before its hold ends"
    exit 1
}
puts "apply race: pass"
