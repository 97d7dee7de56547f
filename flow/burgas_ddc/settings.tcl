set design burgas_ddc
set build $::env(BUILD_DIR)
# the flow's platform views of the kit, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set partition_lef $::env(PARTITION_LEF)
set partition_lib $::env(PARTITION_LIB)
set threads $::env(THREADS)

set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set directory_master RM_IHPSG13_1P_64x64_c2_bm_bist
set partition_master ddc_channel

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/$bank_master.lef \
    $platform/lef/$directory_master.lef \
    $partition_lef]

# slow corner only until the clock tree stage
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/${bank_master}_slow_1p08V_125C.lib \
    $platform/lib/${directory_master}_slow_1p08V_125C.lib \
    $partition_lib]

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc load_views {} {
    global tech_lef cell_lefs libs
    read_lef -tech $tech_lef
    foreach lef $cell_lefs { read_lef -library $lef }
    foreach lib $libs { read_liberty $lib }
}

proc load_stage {stage} {
    global build threads dont_use platform
    set_thread_count $threads
    foreach lib $::libs { read_liberty $lib }
    read_db $build/$stage.odb
    read_sdc constraints/burgas_ddc.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
