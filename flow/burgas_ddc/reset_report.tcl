source flow/burgas_ddc/settings.tcl
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set mode $::env(REPORT_MODE)
set_thread_count $::env(FLOW_THREADS)
read_libraries
read_db $::env(FLOW_IN)

# one mode at one corner in each session, on the stage's extracted wires, as sign-off times them
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
read_spef $::env(FLOW_SPEF)

set report [open $::env(REPORT_OUT) w]
foreach pin {smp_rst_n axi_rst_n rd_rst_n} {
    foreach kind {max min} {
        set paths [find_timing_paths -from [get_ports $pin] -path_delay $kind -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "reset: %s %s %s %s no timed path" $mode $corner $pin $kind]
            continue
        }
        set path [lindex $paths 0]
        set end [get_full_name [get_property $path endpoint]]
        set flop [get_full_name [get_cells -of_objects [get_pins $end]]]
        set clock [get_name [get_property $path endpoint_clock]]
        set clock_pin [get_pins $flop/CLK]
        set arrival [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
        set line [format "reset: %s %s %s %s slack %.3f at %s, data %.3f, clock at the flop %.3f, mean %.3f" \
            $mode $corner $pin [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] $end \
            [get_property $path arrival] $arrival [mean_clock_arrival $clock]]
        puts $line
        puts $report $line
    }
    report_checks -from [get_ports $pin] -path_delay min_max -fields {slew cap fanout} -digits 3 > $::env(REPORT_OUT).$pin.rpt
}
close $report
