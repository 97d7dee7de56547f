source flow/common/platform.tcl
read_db $::env(FLOW_IN)

# constraints for a view
# The top applies its own derates and drives the block from its own cells, so a
# view leaves out the derates and port drivers, which would count twice.
set view_sdc $::env(FLOW_OUT)/ddc_channel_$corner.sdc
set out [open $view_sdc w]
foreach sdc $::env(FLOW_SDC) {
    set in [open $sdc]
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} { puts $out $line }
    }
    close $in
}
close $out

# wires of the corner, as sign-off extracts them
# The timer sees no wires until parasitics are read, and a view without them leaves out part of the clock
# insertion and every pin's wire load. They are read before the constraints, whose port budgets count from
# the clock arrival, and again after them, since a load set once arrivals were asked for is not seen otherwise.
set spef $::env(FLOW_OUT)/ddc_channel_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $spef

write_timing_model -library_name ddc_channel_$corner $::env(FLOW_OUT)/ddc_channel_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/ddc_channel.lef
}
