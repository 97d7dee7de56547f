# the whole hierarchy, flat, at one corner and in one mode: the top's routed netlist linked to the
# partition's routed netlist, with the committed constraints and each level's extracted parasitics
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(CHECK_THREADS)

set top_netlist $::env(CHECK_TOP_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set partition_netlist $::env(CHECK_PARTITION_NETLIST)
set partition_spef $::env(CHECK_PARTITION_SPEF)
set sdc_files $::env(CHECK_SDC)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef {*}$sdc_files] {
    if {![file exists $file]} { error "missing $file" }
}

# libraries of one corner, since sign-off times each corner in a session of its own
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_$macro_corner.lib
}

# link; an instance in no library, or a partition left as an empty box, stops the check
read_verilog $partition_netlist
read_verilog $top_netlist
link_design burgas_ddc
set boxes [get_cells -quiet -hierarchical -filter "is_hierarchical == false && liberty_cell == NULL" *]
if {[llength $boxes]} {
    error "[llength $boxes] instances are in no library, such as [get_full_name [lindex $boxes 0]]"
}
foreach partition $partitions {
    set inside [llength [get_cells -quiet $partition/*]]
    if {$inside == 0} { error "$partition is not linked to the partition's netlist" }
    puts "flat: $partition holds $inside instances"
}

# constraints of the mode, with the port budgets counted from the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
source scripts/grade_period.tcl
check_grade_period flat $mode

# parasitics: the top's own, then the partition's under each instance
read_spef $top_spef
foreach partition $partitions { read_spef -path $partition $partition_spef }

# Nets without parasitics would be timed as ideal wires. Only a few tie nets may lack them.
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report: $annotation"
}
set net_count [llength [get_nets -hierarchical *]]
set unannotated_share [expr {100.0 * ($unannotated + $partial) / $net_count}]
puts [format "flat: %d unannotated and %d partly annotated of %d nets (%.3f%%)" $unannotated $partial $net_count $unannotated_share]
if {$unannotated_share > 0.1} { error [format "%.3f%% of nets have no parasitics" $unannotated_share] }
