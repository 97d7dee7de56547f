# hold delay on the paths between axi_clk and smp_clk: the delay cells and hold buffers on the worst hold path
# to each endpoint of a crossing, and the two clocks' mean arrival at the registers on either side
source scripts/flat_design.tcl

foreach {from to} {axi_clk smp_clk smp_clk axi_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} { error "no paths from $from to $to" }
    set launch [dict create]
    set capture [dict create]
    set delay_cells [dict create]
    set worst 1e9
    foreach path $paths {
        set start [get_property $path startpoint]
        set end_cell [get_cells -of_objects [get_property $path endpoint]]
        set worst [expr {min($worst, [get_property $path slack])}]
        if {[string first / [get_full_name $start]] >= 0} {
            dict set launch [get_full_name $start] [get_property $start arrival_max_rise]
        }
        set clock_pin [get_pins -quiet [get_full_name $end_cell]/CLK]
        if {[llength $clock_pin]} { dict set capture [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise] }
        set previous 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "output" && ([regexp {dlygate} [get_property $cell ref_name]]
                || [regexp {^(hold|launch_hold)} [get_full_name $cell]])} {
                dict set delay_cells [get_full_name $cell] [expr {$arrival - $previous}]
            }
            set previous $arrival
        }
    }
    set total 0.0
    dict for {cell delay} $delay_cells { set total [expr {$total + $delay}] }
    set mean_launch [expr ([join [dict values $launch] +]) / [dict size $launch]]
    set mean_capture [expr ([join [dict values $capture] +]) / [dict size $capture]]
    puts [format "crossing: %s to %s %s: %d endpoints, worst hold %.3f ns, %d delay cells of %.3f ns, mean clock arrival %.3f at %d launching and %.3f at %d capturing registers" \
        $from $to $::env(CHECK_CORNER) [llength $paths] $worst [dict size $delay_cells] $total \
        $mean_launch [dict size $launch] $mean_capture [dict size $capture]]
}
