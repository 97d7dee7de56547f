set design burgas_ddc

# the flow's platform views of the kit, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set directory_master RM_IHPSG13_1P_64x64_c2_bm_bist
set partition_master ddc_channel
set partition_views $::env(FLOW_PARTITION_VIEWS)

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/$bank_master.lef \
    $platform/lef/$directory_master.lef \
    $partition_views/$partition_master.lef]

# Liberty by corner, the slow one alone until the clock tree. The memories' views are run-time copies whose
# read data pins have their load limit in picofarads, as the library's unit says (the kit writes 6.4e-14).
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
proc libs_of {corner} {
    global platform bank_master directory_master partition_views partition_master
    list $platform/lib/sg13g2_stdcell_[dict get $::cell_corner $corner].lib \
        $::env(FLOW_MACRO_VIEWS)/${bank_master}_[dict get $::macro_corner $corner].lib \
        $::env(FLOW_MACRO_VIEWS)/${directory_master}_[dict get $::macro_corner $corner].lib \
        $partition_views/${partition_master}_$corner.lib
}

set sdc_files [list constraints/burgas_ddc.sdc]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/common/checks.tcl

proc read_libraries {} {
    if {[llength $::corners] > 1} { define_corners {*}$::corners }
    foreach corner $::corners {
        set scope [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [libs_of $corner] { read_liberty {*}$scope $lib }
    }
}

proc load_views {} {
    read_lef -tech $::tech_lef
    foreach lef $::cell_lefs { read_lef -library $lef }
    read_libraries
}

# Sign-off's extraction reads slews about a tenth above the flow's (0.659 ns against 0.598 ns on run top-11),
# so the flow holds data slews to 0.52 ns, within the constraints' 0.6 ns.
# The partition's timing view asks up to 0.3 ns less hold at its inputs than flat timing across the hierarchy
# finds (run top-6), so the top's repair holds the paths into the partitions to a wider margin than the SDC's.
proc read_top_constraints {} {
    read_constraints $::sdc_files
    hold_enables_at_loads
    set_max_transition 0.52 [current_design]
    set_clock_uncertainty -hold 0.45 [get_pins -of_objects [get_cells -filter "ref_name == $::partition_master"] -filter "name == smp_clk"]
}

proc load_stage {} {
    set_thread_count $::env(FLOW_THREADS)
    read_libraries
    read_db $::env(FLOW_IN)
    read_top_constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use

    # vias at the technology LEF's resistance per cut, which sign-off extracts with, in place of the
    # platform's tenth of it; long wires across the top climb to Metal5 and back through many of them
    foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set_layer_rc -via $via -resistance [expr {$ohms / 1000}]
    }

    # Signal wires are estimated on Metal4 and Metal5, which carry over nine tenths of the length of the nets
    # longer than 1 mm on release 1.2's routed top (with TopMetal1 and TopMetal2, which are faster still). The
    # platform's average of the layers (2.07 ohm/um against 0.66) put about 12,000 more buffers on the top.
    set_wire_rc -signal -layers {Metal4 Metal5}
}

# The longest unbuffered wire: sg13g2_buf_8 on Metal4 and Metal5 gives the least delay per length with a
# repeater every 2.0 mm, where its slew stays near 0.42 ns (BURGAS-DDC Specification, section Long wires).
set long_wire 2000

# The test and scan enables are held at the pins of the cells that they control rather than at the ports.
# Held at the ports, the whole buffer tree behind them is constant, so timing sees no slew on it and no repair
# mends it, while sign-off holds those slews to the limit like any other.
proc hold_enables_at_loads {} {
    set block [ord::get_db_block]
    foreach port {test_mode scan_en} {
        unset_case_analysis [get_ports $port]
        set pending [list [[$block findBTerm $port] getNet] 0]
        set held 0
        while {[llength $pending]} {
            set pending [lassign $pending net inverted]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend pending [[$inst findITerm X] getNet] $inverted
                } elseif {[regexp {^sg13g2_inv} $master]} {
                    lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
                } elseif {![regexp {^sg13g2_antenna} $master]} {
                    set_case_analysis $inverted [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                    incr held
                }
            }
        }
        puts "$port held at $held pins"
    }
}

# buffers and inverters behind tie cells, port buffers aside
proc tie_followers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set follower [$load getInst]
                if {[$follower isDoNotTouch]} continue
                if {[regexp {^sg13g2_(buf|inv)_} [[$follower getMaster] getName]]} { lappend names [$follower getName] }
            }
        }
    }
    return $names
}

# tool settings that are not OpenROAD's stand with the tools, as hooks that the make include names
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} { uplevel #0 [list source $::env(FLOW_HOOKS)/burgas_ddc_$name.tcl] }
}

# axi_clk delayed at its pin until it meets smp_clk on average at the registers of the crossings
proc crossing_clock_pins {} {
    set pins [dict create axi_clk {} smp_clk {}]
    foreach {from to} {axi_clk smp_clk smp_clk axi_clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            if {[string first / $start] < 0 || [string first / $end] < 0} continue
            set end_clock [get_pins -quiet [get_full_name [get_cells -of_objects [get_pins $end]]]/CLK]
            if {[llength $end_clock] == 0} continue
            dict lappend pins $from $start
            dict lappend pins $to [get_full_name $end_clock]
        }
    }
    dict for {clock names} $pins {
        if {[llength $names] == 0} { error "no crossing registers found on $clock" }
        dict set pins $clock [lsort -unique $names]
    }
    return $pins
}

proc mean_arrival {names} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}] }
    expr {$sum / [llength $names]}
}

proc balance_axi_clk {stage} {
    set crossing_pins [crossing_clock_pins]
    set axi_pins [dict get $crossing_pins axi_clk]
    set smp_pins [dict get $crossing_pins smp_clk]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set axi_port [$block findBTerm axi_clk]
    set axi_box [$axi_port getBBox]
    set x [expr {([$axi_box xMin] + [$axi_box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 4.0}]
    set count [balance_cells_named axi_balance]
    set gap [expr {[mean_arrival $smp_pins] - [mean_arrival $axi_pins]}]
    puts [format "%s: %d axi_clk and %d smp_clk registers at crossings, smp_clk %.3f ns later" \
        $stage [llength $axi_pins] [llength $smp_pins] $gap]
    set added 0
    while {$gap > 0.04 && $added < 24} {
        set buffer [insert_buffer -net [[$axi_port getNet] getName] -buffer_cell sg13g2_buf_8 \
            -location [list $x [expr {$y + 4.0 * ($count + $added)}]] -buffer_name axi_balance -net_name axi_balance]
        set_dont_touch $buffer
        incr added
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $smp_pins] - [mean_arrival $axi_pins]}]
    }
    puts [format "%s: axi_clk delayed by %d buffers, smp_clk now %.3f ns later" $stage $added $gap]
}

# the clock balance buffers and the crossings' hold delay at their launching registers, which the repairs
# after the tree must keep
proc balance_cells_named {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^($pattern)" [$inst getName]]} { incr count }
    }
    return $count
}

proc balance_cells {} { balance_cells_named axi_balance|chan_balance|launch_hold|axi_reset_delay }

proc keep_balance_cells {before stage} {
    set after [balance_cells]
    puts "$stage: $after of $before clock balance and launch hold cells kept"
    if {$after < $before} { error "$stage removed [expr {$before - $after}] clock balance or launch hold cells" }
}

proc save_stage {} {
    write_db $::env(FLOW_OUT)/$::design.odb
    write_def $::env(FLOW_OUT)/$::design.def
}
