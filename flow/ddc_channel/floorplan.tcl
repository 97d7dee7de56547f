source flow/common/platform.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

read_verilog $::env(FLOW_NETLIST)
link_design ddc_channel

# core size
# Utilization is taken on the netlist with its scan flops, so every plain flop is
# counted at the area of the scan twin that replaces it after the floorplan.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} { set master $twin }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# The outline stays release 1.3's, which a core of 58% utilization gave, so that the top's floorplan and the
# die area goal hold. Synthesis at 7.5 ns added 2,900 um2, and a core sized from it grew the die to 732,750 um2
# against the goal of 727,500 um2 (run release-9).
set margin_x 11.52
set margin_y 11.34
set core_width 1022.88
set core_height 672.84
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
lassign [lmap value [list $core_width $core_height $die_width $die_height] {format %.2f $value}] core_width core_height die_width die_height
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.1f um2 (scan flops counted), core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# pins by edge
# Each edge takes its ports in the order of the data flow, west to east, spread
# evenly along it: samples first on the north edge and the write bus last, and
# on the south edge the configuration in the order of the stages that read it.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

proc place_edge {names y} {
    set pitch [expr {($::die_width - 2 * $::margin_x) / [llength $names]}]
    set x [expr {$::margin_x + $pitch / 2}]
    foreach name $names {
        set track_x [expr {round($x / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $track_x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set north [ports_in_order {adc0_data* adc1_data* trig_valid trig_pos smp_clk rst_n out_valid out_mark out_mark_pos out_data*}]
set south [ports_in_order {cfg_stream_sel cfg_fcw* cfg_decim* cfg_cic_shift* cfg_pattern chan_id* test_mode scan_en scan_in* scan_out*}]
place_edge $north $die_height
place_edge $south 0

# The clock pin stands on Metal4 at twice the least width, as the top's clock trunks are drawn, so that the
# trunk meets it on its own layer and width. On Metal2 the trunk narrowed and left Metal4 just above the pin
# (trunk check of run top-24).
set clock_box [[[ord::get_db_block] findBTerm smp_clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
place_pin -pin_name smp_clk -layer Metal4 -location [list $clock_x $die_height] -pin_size {0.4 0.8} -force_to_die_boundary

set placed [expr {[llength $north] + [llength $south]}]
set ports [llength [get_ports *]]
if {$placed != $ports} { error "$placed of $ports ports have an edge" }

write_db $::env(FLOW_OUT)/ddc_channel.odb
