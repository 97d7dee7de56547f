set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set orfs_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros [expr {[info exists ::env(FLOW_MACROS)] ? $::env(FLOW_MACROS) : {}}]
set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

set_thread_count $::env(FLOW_THREADS)

# libraries, of one corner or of several
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach macro $macros {
        read_liberty {*}$scope $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
    }
}

# cells kept out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# tool settings that are not OpenROAD's stand with the tools, as hooks that the make include names
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} { error "FLOW_HOOKS is not set, so the hook $name cannot run" }
    uplevel #0 [list source $::env(FLOW_HOOKS)/ddc_channel_$name.tcl]
}
