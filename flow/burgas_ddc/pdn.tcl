source flow/burgas_ddc/settings.tcl
load_stage

# supply nets: cells, banks (array supply on VDD) and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 and TopMetal2 across, TopMetal1 up the die
# Metal5 runs along the rails, so narrow Metal4 joiners take the rails up to it. Each joiner stands under the
# TopMetal1 strap of the other net, so the current of every cell runs 30 um along Metal5 between TopMetal1 and
# its joiner. The rails no longer reach TopMetal1 straight, since those via stacks were 5 um wide through
# Metal2 to Metal5 every 30 um. Joiners and straps lie on their layers' tracks and take three tracks each.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 0.8 -pitch 60.0 -offset 45.12 -spacing 28.96
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 60.48 -offset 45.36 -spacing 29.24
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks and directory: their Metal4 supply pins crossed by Metal5 straps, which TopMetal1 picks up
# The straps stand 4.67 um inside both edges of each memory. With the top one 2.34 um from the edge, a clock
# trunk run along the top of bank row 1 had no way past it down to Metal4 and climbed to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.67
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: their Metal5 straps are their supply pins, joined from TopMetal1
define_pdn_grid -name partition -macro -cells [list $partition_master] -halo 2.0
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

# The partition row has no cell rows, and its channels carry the clock trunks on Metal4 and Metal5. The core
# grid's Metal4 and Metal5 are kept out of the row beside the partitions by blockages that pdngen avoids and
# that are removed once the grid is built. They stop 5 um inside the row, so that the rails along its edges
# keep their joiners.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set edges [list [$core xMin] [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set outline [$inst getBBox]
    lappend edges [$outline xMin] [$outline xMax]
    set row_low [expr {[$outline yMin] + 5 * $dbu}]
    set row_high [expr {[$outline yMax] - 5 * $dbu}]
}
set blockages {}
foreach {left right} [lsort -integer $edges] {
    foreach layer {Metal4 Metal5} {
        lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            $left $row_low $right $row_high]
    }
}

pdngen
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
