source flow/burgas_ddc/settings.tcl
load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc instances_of {master} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    lsort -dictionary $names
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    list [expr {double([$cell getWidth]) / $::dbu}] [expr {double([$cell getHeight]) / $::dbu}]
}

# positions snap to the site grid in x and the rows in y
proc snap_x {x} { expr {round(($x - $::core_lx) / 0.48) * 0.48 + $::core_lx} }
proc snap_y {y} { expr {floor(($y - $::core_ly) / 3.78) * 3.78 + $::core_ly} }

set partitions [instances_of $partition_master]
set banks [instances_of $bank_master]
set directory [instances_of $directory_master]
if {[llength $partitions] != 4 || [llength $banks] != 12 || [llength $directory] != 1} {
    error "macros: expected 4 partitions, 12 banks and 1 directory, found\
        [llength $partitions], [llength $banks] and [llength $directory]"
}
lassign [size_of $partition_master] partition_width partition_height
lassign [size_of $bank_master] bank_width bank_height
lassign [size_of $directory_master] directory_width directory_height

# partition row, u_chan0 at the west, plain channels between the partitions
set channel 40.0
set row_width [expr {4 * $partition_width + 3 * $channel}]
if {$row_width > $core_ux - $core_lx} {
    error "macros: partition row of $row_width um is wider than the core"
}
set row_x [snap_x [expr {($core_lx + $core_ux - $row_width) / 2}]]

# bank stack along the north edge, a routing and flop channel under each bank row
# The channels also take the repeaters of the upper banks' nets, which cross the lower banks on the thick
# metals and come down between the rows. At 60 um the channel under bank 7 held 1,430 cells, 840 of them
# repair buffers, and the router could not land their vias beside the banks' Metal5 straps (run top-18).
set bank_gap 80.0
set bank_top [expr {$core_uy - 4.0}]
set directory_gap 30.0
set directory_y [snap_y [expr {$bank_top - 3 * $bank_height - 3 * $bank_gap - $directory_gap - $directory_height}]]

# south band for the registers, middle band above the partitions
set free_height [expr {$directory_y - $core_ly - $partition_height}]
set south_band [expr {0.35 * $free_height}]
if {$free_height < 200} {
    error "macros: $free_height um left for the south and middle bands"
}
set partition_y [snap_y [expr {$core_ly + $south_band}]]

foreach name $partitions {
    set k [lsearch $partitions $name]
    set x [expr {$row_x + $k * ($partition_width + $channel)}]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact

    # channel k's banks 3k..3k+2 in the column over partition k, bank 3k lowest, pins facing south
    set column_x [snap_x [expr {$x + ($partition_width - $bank_width) / 2}]]
    for {set row 0} {$row < 3} {incr row} {
        set y [snap_y [expr {$bank_top - (3 - $row) * $bank_height - (2 - $row) * $bank_gap}]]
        place_macro -macro_name [lindex $banks [expr {3 * $k + $row}]] -location [list $column_x $y] \
            -orientation R0 -exact
    }
    if {$k == 3} {
        place_macro -macro_name [lindex $directory 0] -location [list $column_x $directory_y] \
            -orientation R0 -exact
    }
}
foreach name [concat $partitions $banks $directory] {
    [$block findInst $name] setPlacementStatus FIRM
}

# no rows within 2 um of a macro, and none beside the partitions: the channels between them carry wires only
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set row_low [expr {round(($partition_y - 2.0) * $dbu)}]
set row_high [expr {round(($partition_y + $partition_height + 2.0) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_low && [$box yMax] <= $row_high} { odb::dbRow_destroy $row }
}

puts [format "macros: partition row at x %.2f y %.2f, south band %.1f um, middle band %.1f um" \
    $row_x $partition_y [expr {$partition_y - $core_ly}] \
    [expr {$directory_y - $partition_y - $partition_height}]]
save_stage
