source flow/burgas_ddc/settings.tcl
load_stage
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# the tree: fanout of eight at every level, IHP's limit, and a buffer every 800 um at most, since a buffer
# of eight drove 2.6 mm of trunk to 0.41 ns against the clock slew limit of 0.35 ns (run top-10)
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-Metal5
create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2}
# The builder's skew limit is set below the 0.7 ns target because the partitions' flops add their own spread
# behind each clock entry: without it the tree left 0.717 ns between registers measured flat (run top-20).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -distance_between_buffers 800 -apply_ndr none -max_skew 0.45

# axi_clk balanced to smp_clk
# axi_clk is divided from smp_clk outside the block, and its tree is small and close to the south edge, so it
# reached its registers about 0.3 ns (fast) earlier than smp_clk reached the registers that they exchange data
# with. Hold repair then padded every crossing by that much as well as the phase window (1,367 delay cells of
# 317 ns at the fast corner, run top-22). Buffers at the axi_clk pin delay its whole tree until the two clocks
# meet on average at the registers of the crossings. Port budgets count from the built tree from here on.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

balance_axi_clk cts
source flow/burgas_ddc/restitch.tcl

# partitions' clock entries balanced
# The partitions are clocked through identical trees of their own, so their clock pins are balanced here. The
# builder reached u_chan0's pin, the nearest to the smp_clk port, 0.14 ns before u_chan1's and 0.2 ns before
# those of u_chan2 and u_chan3, and u_chan0's registers set the hierarchy's skew at 0.744 ns against 0.7 (run
# top-59). A pin reached over 0.04 ns before the latest gets buffers at its root gate until it is within that.
set entries {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend entries [$inst getName]/smp_clk }
}
set latest [tcl::mathfunc::max {*}[lmap pin $entries { get_property [get_pins $pin] arrival_max_rise }]]
set balance_buffers {}
foreach pin $entries {
    set gap [expr {$latest - [get_property [get_pins $pin] arrival_max_rise]}]
    set added 0
    while {$gap > 0.04 && $added < 4} {
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        set gate_box [[[$net getFirstOutput] getInst] getBBox]
        set location [list [expr {[$gate_box xMin] / double([[$net getBlock] getDefUnits])}] \
            [expr {[$gate_box yMin] / double([[$net getBlock] getDefUnits])}]]
        set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location $location \
            -buffer_name chan_balance -net_name chan_balance]
        lappend balance_buffers $buffer
        incr added
        estimate_parasitics -placement
        set gap [expr {$latest - [get_property [get_pins $pin] arrival_max_rise]}]
    }
    puts [format "cts: %s %d buffers, %.3f ns before the latest partition" $pin $added $gap]
}
# kept only once every pin is balanced, since a second buffer goes on the net that the first one drives
if {[llength $balance_buffers]} { set_dont_touch $balance_buffers }

# banks clocked ahead of their read pin flops
# A bank's read data reaches the crossbar's pin flops 7.2 ns after its clock pin at the slow corner. On
# release 1.3 the bank's own branch, below the point that it shares with those flops, took the aging derate
# and left its clock 0.15 ns later than the flops' at sign-off, which misses a 7.5 ns period (run
# grade-table-1). Each bank gets a buffer of its own at its clock pin, driven from the deepest net of its
# branch that brings its reads to 0.45 ns of slack at 7.5 ns here, and its old leaf buffer goes once it drives
# nothing.
# The buffer stands beside the driver of that net and drives the trunk to the bank: up to six banks share a net
# high in the tree, and buffers at the banks' pins stretched it along the bank row to 0.61 ns of slew at sign-off
# with buffers of 4 (run top-48) and overloaded it with buffers of 16 (run top-43).
# Routing and extraction took about 0.15 ns of that on release 1.3. The banks' inputs, launched from the flops'
# leaves, give up as much setup, where they had 3.8 ns to spare.
set bank_read_slack [expr {0.45 + [get_property [get_clocks smp_clk] period] - 7.5}]
set bank_buffer_delay 0.15
proc net_arrival {net} {
    set driver [$net getFirstOutput]
    get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}
proc clock_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return NULL }
    [[$driver getInst] findITerm A] getNet
}
proc bank_read_slack {bank} {
    set paths [find_timing_paths -from [get_cells $bank] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { error "cts: no read path timed from $bank" }
    get_property [lindex $paths 0] slack
}
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
if {[llength $banks] != 12} { error "cts: [llength $banks] banks found, 12 expected" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $banks {
    set bank [$inst getName]
    set before [bank_read_slack $bank]
    set clock_pin [$inst findITerm A_CLK]
    set leaf [$clock_pin getNet]
    set goal [expr {[net_arrival $leaf] - ($bank_read_slack - $before) - $bank_buffer_delay}]
    # the climb stays below the clock gate's own output, which a gate of size 1 drives, and on nets with room
    # for one more load under the fanout limit of 8
    set source $leaf
    while {[net_arrival $source] > $goal} {
        set parent [clock_parent $source]
        if {$parent eq "NULL" || [clock_parent $parent] eq "NULL" || [llength [$parent getITerms]] > 8} break
        set source $parent
    }
    $clock_pin disconnect
    $clock_pin connect $source
    set driver_box [[[$source getFirstOutput] getInst] getBBox]
    set location [list [expr {[$driver_box xMax] / double($dbu) + 2.0}] [expr {[$driver_box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $bank/A_CLK] -location $location \
        -buffer_name bank_clock_lead -net_name bank_clock_lead_net
    estimate_parasitics -placement
    puts [format "cts: %s read slack %.3f ns from %.3f ns, its buffer on %s" $bank [bank_read_slack $bank] $before \
        [$source getName]]
}

# clock buffers left driving nothing
set idle 1
while {$idle} {
    set idle 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 1 || [$net getFirstOutput] eq "NULL"} continue
        set buffer [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        puts "cts: [$buffer getName] drives nothing and goes"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set idle 1
    }
}
estimate_parasitics -placement

# registers far from the rest of their leaf
# The tree builder groups a gated branch's registers by count as well as by place, so some leaves hold one to
# three registers hundreds of micrometres from the rest, across a bank row or the partition row: on release
# 2.0's candidate a leaf of seven registers took 1,668 um of wire for one register 800 um away, and four such
# registers read 161 to 189 ps of clock slew at the typical corner in sign-off against 150 ps (run release-10).
# The registers of each leaf are grouped by place (each within 80 um of its group's first register). A group
# over 150 um from the largest one moves to the nearest leaf of the same clock source that has room under the
# fanout limit of 8 and whose registers' middle lies within 100 um. Otherwise it gets a leaf buffer of its own
# at the group, on the nearest net with room that drives leaves of the same source, so that its registers keep
# the leaves' depth and the trunk into it stays short. Fed from the old leaf's parent, the trunk crossed a bank
# row and the router left a narrow TopMetal1 piece on it (run top-54); standing beside the old leaf, the buffer's
# own leaf wire went round a bank row, 971 um for 280 um, to 0.235 ns of slew (run top-57).
proc clock_source {net} {
    while {1} {
        set parent [clock_parent $net]
        if {$parent eq "NULL"} { return [$net getName] }
        set net $parent
    }
}
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc leaf_center {net} {
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
        if {$load eq [$net getFirstOutput]} continue
        lassign [inst_center [$load getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}
set register_leaves {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set registers 1
    foreach load [$net getITerms] {
        if {$load ne $driver && ![regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} { set registers 0 }
    }
    if {$registers} { dict lappend register_leaves [clock_source $net] $net }
}
set far_groups 0
set far_moved 0
set far_buffers 0
set far_kept 0
dict for {source leaves} $register_leaves {
    foreach net $leaves {
        set driver [$net getFirstOutput]
        set groups {}
        foreach load [$net getITerms] {
            if {$load eq $driver} continue
            lassign [inst_center [$load getInst]] x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] gx gy
                if {hypot($x - $gx, $y - $gy) <= 80 * $dbu} {
                    lset groups $index 1 [concat [lindex $groups $index 1] [list [list $load $x $y]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} { lappend groups [list [list $x $y] [list [list $load $x $y]]] }
        }
        if {[llength $groups] < 2} continue
        set groups [lsort -decreasing -command {apply {{a b} { expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]} }}} $groups]
        set main [lindex $groups 0 1]
        set mx [expr {[tcl::mathop::+ {*}[lmap point $main { lindex $point 1 }]] / double([llength $main])}]
        set my [expr {[tcl::mathop::+ {*}[lmap point $main { lindex $point 2 }]] / double([llength $main])}]
        foreach group [lrange $groups 1 end] {
            set points [lindex $group 1]
            set cx [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points]))}]
            if {hypot($cx - $mx, $cy - $my) <= 150 * $dbu} continue
            incr far_groups
            # the nearest leaf of the same source with room
            set best NULL
            set best_distance [expr {100 * $dbu}]
            foreach other $leaves {
                if {$other eq $net || [llength [$other getITerms]] - 1 + [llength $points] > 8} continue
                lassign [leaf_center $other] ox oy
                set distance [expr {hypot($ox - $cx, $oy - $cy)}]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            # the nearest net with room that drives leaves of the same source
            set parent NULL
            set parent_distance 0
            foreach other $leaves {
                set candidate [clock_parent $other]
                if {$candidate eq "NULL" || [llength [$candidate getITerms]] - 1 >= 8} continue
                lassign [inst_center [[$candidate getFirstOutput] getInst]] px py
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$parent eq "NULL" || $distance < $parent_distance} {
                    set parent $candidate
                    set parent_distance $distance
                }
            }
            if {$best ne "NULL"} {
                set target $best
                incr far_moved
                puts [format "cts: %d registers of %s moved to leaf %s, %.0f um away" [llength $points] [$net getName] \
                    [$best getName] [expr {$best_distance / $dbu}]]
            } elseif {$parent ne "NULL"} {
                set master [[ord::get_db] findMaster sg13g2_buf_8]
                if {[[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} { set master [[$driver getInst] getMaster] }
                set name far_leaf_$far_buffers
                set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
                set target [odb::dbNet_create [ord::get_db_block] ${name}_net]
                $target setSigType CLOCK
                [$buffer findITerm X] connect $target
                [$buffer findITerm A] connect $parent
                $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
                $buffer setPlacementStatus PLACED
                incr far_buffers
                puts [format "cts: %d registers of %s on a leaf buffer of their own (%s) on %s, %.0f um from the rest, %.0f um from the driver" \
                    [llength $points] [$net getName] $name [$parent getName] [expr {hypot($cx - $mx, $cy - $my) / $dbu}] \
                    [expr {$parent_distance / $dbu}]]
            } else {
                incr far_kept
                puts [format "cts: %d registers of %s kept, %.0f um from the rest, with no leaf or parent room" \
                    [llength $points] [$net getName] [expr {hypot($cx - $mx, $cy - $my) / $dbu}]]
                continue
            }
            foreach point $points {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $target
            }
        }
    }
}
puts "cts: $far_groups far register groups: $far_moved to a nearby leaf, $far_buffers on a leaf buffer of their own, $far_kept kept"

estimate_parasitics -placement

# leaf buffers beside their registers
# The tree builder left some leaf buffers about 200 um from the registers that they drive, across the channel
# under a bank row, and one such leaf read 256 ps of clock slew at the typical corner in sign-off against 150 ps
# (run top-52). A leaf buffer over 40 um from the middle of its registers is moved there, and detailed placement
# after the repair finds it a site. The leaves of far registers above stay where they are.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_leaves 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
        if {$load eq $driver} continue
        if {![regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]]} { set xs {}; break }
        set box [[$load getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} continue
    set buffer [$driver getInst]
    if {[string match far_leaf_* [$buffer getName]]} continue
    set box [$buffer getBBox]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {hypot($x - ([$box xMin] + [$box xMax]) / 2, $y - ([$box yMin] + [$box yMax]) / 2) > 40 * $dbu} {
        $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        incr moved_leaves
    }
}
puts "cts: $moved_leaves leaf buffers moved to the middle of their registers"
detailed_placement
estimate_parasitics -placement

# every clock net above the registers is a trunk: from the root to the gates, to each partition's clock
# entry and along the bank rows; trunks keep to Metal4 and Metal5 at double width. The rule keeps the layers'
# own spacing: with double spacing as well the router narrowed some 60 trunk pieces to fit (run top-8).
set trunks {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunks [$net getName]
    }
}
hook trunks
puts "cts: [llength $trunks] trunk nets on Metal4 and Metal5 at double width"

estimate_parasitics -placement
report_clock_skew > $reports/skew_before_repair.rpt
report_clock_latency > $reports/latency_before_repair.rpt

# repair at both corners, hold with a margin: the kit's memories took a tenth of a nanosecond more
# from sign-off's extraction than from the flow's
repair_design -slew_margin 20 -max_wire_length $long_wire
hook repair
repair_timing -setup

# hold of the crossings at their launching registers
# Paths from axi_clk still need hold delay for the phase window. At the output of the launching register it
# delays only paths from that register, crossings and the read-back with a whole axi_clk period; at the
# capturing register's input it would delay smp_clk's own paths as well (run top-21's flat miss).
set launch_slack [dict create]
foreach path [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks smp_clk] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint -slack_max 0.15] {
    set start_pin [get_full_name [get_property $path startpoint]]
    if {[string first / $start_pin] < 0} continue
    set start [get_full_name [get_cells -of_objects [get_pins $start_pin]]]
    if {[llength [get_pins -quiet $start/Q]] == 0} continue
    set slack [get_property $path slack]
    if {![dict exists $launch_slack $start] || $slack < [dict get $launch_slack $start]} {
        dict set launch_slack $start $slack
    }
}
set launch_delays 0
dict for {start slack} $launch_slack {
    set need [expr {0.15 - $slack}]
    set cell [expr {$need > 0.25 ? "sg13g2_dlygate4sd3_1" : $need > 0.12 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $start/Q]]] -buffer_cell $cell \
        -buffer_name launch_hold -net_name launch_hold
    incr launch_delays
}
puts "cts: $launch_delays delay cells at the outputs of launching axi_clk registers"
estimate_parasitics -placement
# Hold cells stay off paths within 0.3 ns of setup here, which routing and extraction take away: on a route
# stage at 7.5 ns, a capture controller's write select into the banks' address flops carried 1.0 ns of hold
# cells and missed setup by 0.195 ns (run top-43).
repair_timing -hold -hold_margin 0.15 -setup_margin 0.3
detailed_placement
check_placement -verbose

# checks
estimate_parasitics -placement
global_connect
check_supplies
puts "cts: [check_macros] macros placed"

# reports
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/rules.rpt
set summary [open $reports/summary.txt w]
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold [format %.3f [worst_slack -min]]"
close $summary
puts [read [open $reports/summary.txt]]
save_stage
