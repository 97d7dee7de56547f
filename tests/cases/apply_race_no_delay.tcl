# Each shadow flop's D pin is moved to the output of the staging flop that feeds it, past the delay cells and
# buffers of the crossing, the delay after the axi_clk reset synchronizer is bypassed, and the wires are
# estimated from placement. Only the reset tree's buffers then stand between the staging flops' clear and the
# shadow flops' hold, as on a top without hold delay on that crossing or that reset.
source flow/burgas_ddc/settings.tcl
set corners [list $::env(FLOW_CORNER)]
set_thread_count $::env(FLOW_THREADS)
read_libraries
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set moved 0
foreach shadow_data [get_pins -of_objects [get_cells u_shadow_config.cfg_*] -filter "name == D"] {
    set staging_flop [get_cells -of_objects [get_fanin -to $shadow_data -startpoints_only -flat]]
    if {[llength $staging_flop] != 1} { error "case: [get_full_name $shadow_data] is fed by [llength $staging_flop] flops" }
    set staging_net [[$block findITerm [get_full_name $staging_flop]/Q] getNet]
    set iterm [$block findITerm [get_full_name $shadow_data]]
    $iterm disconnect
    $iterm connect $staging_net
    incr moved
}
puts "case: $moved shadow flops wired to their staging flops' outputs"

# the delay cells behind the axi_clk reset synchronizer bypassed as well
set delays {}
foreach inst [$block getInsts] {
    if {[string match axi_reset_delay* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend delays $inst
    }
}
set bypassed 0
foreach inst $delays {
    set input [[$inst findITerm A] getNet]
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $input
    }
    incr bypassed
}
puts "case: $bypassed delay cells after the axi_clk reset synchronizer bypassed"

source $::platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CASE_OUT)/burgas_ddc.spef
write_db $::env(CASE_OUT)/burgas_ddc.odb
