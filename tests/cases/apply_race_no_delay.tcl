# Each shadow flop's D pin is moved to the output of the staging flop that feeds it, past the delay cells and
# buffers of the crossing, the delay after the axi_clk reset synchronizer is bypassed, and the wires are
# estimated from placement. Only the reset tree's buffers then stand between the staging flops' clear and the
# shadow flops' hold, as on a top without hold delay on that crossing or that reset. Those buffers alone kept
# 0.385 ns of margin on run release-11, so the shadow flops are also clocked late, behind four delay cells on
# each of their leaves, as on a top whose shadow copy hangs below the rest of its tree.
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

# the shadow flops clocked late
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set leaves [dict create]
foreach shadow_clock [get_pins -of_objects [get_cells u_shadow_config.cfg_*] -filter "name == CLK"] {
    set iterm [$block findITerm [get_full_name $shadow_clock]]
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
set delayed 0
dict for {name iterms} $leaves {
    set net [$block findNet $name]
    set location [[[lindex $iterms 0] getInst] getLocation]
    for {set index 0} {$index < 4} {incr index} {
        set cell [odb::dbInst_create $block $master case_clock_delay_${delayed}_$index]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block case_clock_delay_${delayed}_${index}_net]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    incr delayed
}
puts "case: shadow flops on $delayed leaves clocked behind four delay cells each"

source $::platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CASE_OUT)/burgas_ddc.spef
write_db $::env(CASE_OUT)/burgas_ddc.odb
