# one level's routed netlist from its hand-off views at one corner, with its memories and partitions by
# their views, as sign-off reads the top
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set_thread_count $::env(VIEW_THREADS)
foreach file [list $views/$design.v $views/${design}_$corner.spef] {
    if {![file exists $file]} { error "missing $file" }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro [split $::env(VIEW_MACROS)] {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/${macro}_$macro_corner.lib
}
foreach partition [split $::env(VIEW_PARTITIONS)] {
    read_lef $partition.lef
    read_liberty ${partition}_$corner.lib
}
read_verilog $views/$design.v
link_design $design
set spef $views/${design}_$corner.spef
