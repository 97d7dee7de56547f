source flow/burgas_ddc/settings.tcl
load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# edge span of the middle band, between the partitions' tops and the banks' bottoms
proc band_of {master} {
    set lows {}
    set highs {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend lows [expr {double([[$inst getBBox] yMin]) / $::dbu}]
            lappend highs [expr {double([[$inst getBBox] yMax]) / $::dbu}]
        }
    }
    list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]
}
set band_low [lindex [band_of $partition_master] 1]
set band_high [lindex [band_of $bank_master] 0]
set middle_band "[expr {int($band_low) + 10}]-[expr {int($band_high) - 10}]"

# adc streams and the sample clock on the west edge, beside the adc input registers
set west [get_ports {smp_clk smp_rst_n adc0_data[*] adc1_data[*]}]
set_io_pin_constraint -pin_names $west -region left:$middle_band
set_io_pin_constraint -pin_names [get_ports {adc0_data[*] adc1_data[*]}] -group -order

# readout stream on the east edge, beside the fifo
set east [get_ports {rd_clk rd_rst_n rd_data[*] rd_valid rd_last rd_ready}]
set_io_pin_constraint -pin_names $east -region right:$middle_band
set_io_pin_constraint -pin_names [get_ports {rd_data[*]}] -group -order

# axi4-lite, interrupt, test and scan on the south edge
set south [get_ports {axi_clk axi_rst_n s_axi_* irq test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south -region bottom:*

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 4 -min_distance_in_tracks -corner_avoidance 20

# Clock pins stand on the trunks' layers at the trunks' width, so that each trunk leaves its pin at full width.
# From a Metal3 pin the router drew 27.5 um of smp_clk's trunk at the least width (trunk check of run top-24).
foreach {port layer size} {smp_clk Metal5 {0.8 0.4} rd_clk Metal5 {0.8 0.4} axi_clk Metal4 {0.4 0.8}} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set box [[$block findBTerm $port] getBBox]
    puts [format "pins: %s on %s, %.2f x %.2f um" $port $layer \
        [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}
save_stage
