source flow/burgas_ddc/settings.tcl
set_thread_count $::env(FLOW_THREADS)
load_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $sdc_files

# instance area with every flop counted as its scan twin
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core at 52% utilization inside a 2:1 die, its corner on the routing grid (0.48 um across, 0.42 um up)
# The outline was fixed at the RTL freeze from that netlist's area, so later changes to the RTL keep the die,
# the macro rows and the power grid where they were laid out and signed off.
set frozen_area 5353780.0
set utilization 0.52
set margin 10.08
set site_width 0.48
set row_height 3.78
set core_area [expr {$frozen_area / $utilization}]
set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_area))) / 4}]
set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set sites [expr {int(floor((2 * $die_height - 2 * $margin) / $site_width))}]
set side_margin [expr {ceil((2 * $die_height - $sites * $site_width) / 2 / $site_width) * $site_width}]
puts [format "floorplan: instance area %.0f um2, core %.0f um2, die %.2f x %.2f um, starting utilization %.2f%%" \
    $instance_area $core_area [expr {2 * $die_height}] $die_height [expr {100.0 * $instance_area / $core_area}]]

set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {2 * $die_height}] $die_height] \
    -core_area [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]

# tracks on the cells' grid up to Metal5, the platform's pitch on the thick metals
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage
