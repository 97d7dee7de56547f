set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set orfs_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros [expr {[info exists ::env(FLOW_MACROS)] ? $::env(FLOW_MACROS) : {}}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

set_thread_count $::env(FLOW_THREADS)

# libraries of one corner
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# cells kept out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
