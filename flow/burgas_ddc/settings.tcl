set design burgas_ddc

# the flow's platform views of the kit, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set directory_master RM_IHPSG13_1P_64x64_c2_bm_bist
set partition_master ddc_channel

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/$bank_master.lef \
    $platform/lef/$directory_master.lef \
    $::env(FLOW_PARTITION_LEF)]

# slow corner only until the clock tree stage; the memories' views are run-time copies whose read data
# pins have their load limit in picofarads, as the library's unit says (the kit writes 6.4e-14)
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    {*}$::env(FLOW_MACRO_LIBS) \
    $::env(FLOW_PARTITION_LIB)]

set sdc_files [list constraints/burgas_ddc.sdc]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/common/checks.tcl

proc load_views {} {
    read_lef -tech $::tech_lef
    foreach lef $::cell_lefs { read_lef -library $lef }
    foreach lib $::libs { read_liberty $lib }
}

proc load_stage {} {
    set_thread_count $::env(FLOW_THREADS)
    foreach lib $::libs { read_liberty $lib }
    read_db $::env(FLOW_IN)
    read_constraints $::sdc_files
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc save_stage {} {
    write_db $::env(FLOW_OUT)/$::design.odb
    write_def $::env(FLOW_OUT)/$::design.def
}
