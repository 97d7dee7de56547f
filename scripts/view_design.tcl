# the top at one corner and in one mode as sign-off times it: the top's routed netlist and parasitics, with the
# partitions as their timing views
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set_thread_count $::env(CHECK_THREADS)

set top_netlist $::env(CHECK_TOP_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set partition_lib $::env(CHECK_PARTITION_VIEWS)/ddc_channel_$corner.lib
set sdc_files $::env(CHECK_SDC)
foreach file [list $top_netlist $top_spef $partition_lib {*}$sdc_files] {
    if {![file exists $file]} { error "missing $file" }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_$macro_corner.lib
}
read_liberty $partition_lib
read_verilog $top_netlist
link_design burgas_ddc

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
source scripts/grade_period.tcl
check_grade_period view $mode
read_spef $top_spef
