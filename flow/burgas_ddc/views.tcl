source flow/burgas_ddc/settings.tcl
if {[info exists ::env(FLOW_SDC)]} { set sdc_files $::env(FLOW_SDC) }
set corner $::env(FLOW_CORNER)
set corners [list $corner]
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)
read_libraries
read_db $::env(FLOW_IN)

# constraints for a view
# The chip drives the ports from its own cells and applies its own derates, so a view leaves both out.
set view_sdc $out/${design}_$corner.sdc
set output [open $view_sdc w]
foreach sdc $sdc_files {
    set input [open $sdc]
    foreach line [split [read $input] \n] {
        if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} { puts $output $line }
    }
    close $input
}
close $output

# wires of the corner, as sign-off extracts them
# The port budgets count from the registers' mean clock arrival, so the wires are read before the
# constraints and again after them, since a load set once arrivals were asked for is not seen otherwise.
set spef $out/${design}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $spef
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# abstract, once
if {$corner eq "slow"} {
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # supply straps on TopMetal2, where the chip's grid joins the block
    # The abstract takes the supply pins from the grid's pin shapes, so each pin's TopMetal2 rectangles must be
    # exactly the straps that the database holds; a view without them would leave the chip's grid unjoined.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set text [read [set input [open $lef]]]
    close $input
    foreach net {VDD VSS} {
        set straps {}
        foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} { error "no pin $net in $lef" }
        set ports {}
        foreach {-> shapes} [regexp -all -inline {LAYER TopMetal2 ;\n((?:\s*RECT[^;]*;\n)+)} $body] {
            foreach {-> coordinates} [regexp -all -inline {RECT\s+([^;]*);} $shapes] {
                lappend ports [lmap value $coordinates { expr {round($value * $dbu)} }]
            }
        }
        puts "views: $net has [llength $straps] TopMetal2 straps in the database and [llength $ports] in the abstract"
        if {![llength $straps] || [lsort $straps] ne [lsort $ports]} {
            error "the abstract's TopMetal2 shapes of $net differ from the database's straps"
        }
    }
}
