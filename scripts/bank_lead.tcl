set corner $::env(LEAD_CORNER)
set figures $::env(LEAD_FIGURES)
set_thread_count $::env(LEAD_THREADS)

# Each corner is timed in a session of its own, as sign-off does. The fast session writes the banks' hold
# figures, and the slow session adds its own and prints the table.
set spef $::env(LEAD_SPEF)
set views $::env(LEAD_VIEWS)/ddc_channel_$corner.lib
set files [list $::env(LEAD_DB) $spef $views {*}$::env(LEAD_SDC)]
if {$corner eq "slow"} { lappend files $figures }
foreach file $files {
    if {![file exists $file]} { error "missing $file" }
}

# libraries of one corner, the partitions by their timing views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro [list $bank_master RM_IHPSG13_1P_64x64_c2_bm_bist] {
    read_liberty $platform/lib/${macro}_$macro_corner.lib
}
read_liberty $views
read_db $::env(LEAD_DB)

# func constraints with propagated clocks; the parasitics are read again after the constraints, whose
# arrival queries fix each net's model
read_spef $spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc $::env(LEAD_SDC) { source $sdc }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set period [get_property [get_clocks smp_clk] period]

with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report: $annotation"
}
set net_count [llength [get_nets *]]
if {100.0 * ($unannotated + $partial) / $net_count > 0.1} {
    error "$unannotated unannotated and $partial partly annotated drivers of $net_count nets"
}

# banks and their read pin flops by name
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_seg_store\.g_bank\[(\d+)\]\.u_bank\.u_macro$} $name -> bank]
        && [[$inst getMaster] getName] eq $bank_master} {
        set bank_inst($bank) $inst
    } elseif {[regexp {^u_seg_store\.u_xbar\.pins\[(\d+)\]\[(\d+)\]} $name -> bank bit]} {
        set read_flop($bank,$bit) $inst
    }
}
for {set bank 0} {$bank < 12} {incr bank} {
    if {![info exists bank_inst($bank)]} { error "bank $bank (u_seg_store.g_bank\[$bank\].u_bank.u_macro) missing" }
    for {set bit 0} {$bit < 64} {incr bit} {
        if {![info exists read_flop($bank,$bit)]} {
            error "read pin flop of bank $bank bit $bit (u_seg_store.u_xbar.pins\[$bank\]\[$bit\]) missing"
        }
    }
}

proc ns {seconds} { expr {$seconds * 1e9} }

proc checked {value what} {
    if {![string is double -strict $value] || abs($value) > 1e3} { error "$what came back as '$value'" }
    return $value
}

# the bank's data inputs that switch; tied pins carry no path
proc bank_inputs {bank} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$::bank_inst($bank) getName]] -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [sta::pin_sim_logic_value $pin] ne "X"} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "bank $bank has no switching input" }
    return $pins
}

# worst slack over the bank's inputs; every input must be timed
proc inputs_worst {bank side} {
    set pins [bank_inputs $bank]
    set path_ends [find_timing_paths -to $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set timed {}
    set worst ""
    foreach path_end $path_ends {
        set slack [checked [ns [$path_end slack]] "bank $bank input $side slack"]
        dict set timed [get_full_name [$path_end pin]] 1
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]]
        }
    }
    foreach pin $pins {
        if {![dict exists $timed [get_full_name $pin]]} { error "bank $bank input [get_full_name $pin] has no $side path" }
    }
    return $worst
}

set sequential {}
proc is_sequential {master} {
    if {![dict exists $::sequential $master]} {
        set cells [get_lib_cells -quiet */$master]
        dict set ::sequential $master [expr {[llength $cells] && [get_property [lindex $cells 0] is_sequential]}]
    }
    dict get $::sequential $master
}

# hold delay cells in the fan-in of the bank's inputs back to the registers that launch them, each counted once
proc hold_cells {bank} {
    set stack {}
    foreach pin [bank_inputs $bank] {
        lappend stack [$::bank_inst($bank) findITerm [get_property $pin lib_pin_name]]
    }
    set seen {}
    set count 0
    while {[llength $stack]} {
        set iterm [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "bank $bank: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "bank $bank: net [$net getName] has no driving cell" }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set master [[$inst getMaster] getName]
        if {[is_sequential $master]} {
            if {![string match u_seg_store.u_xbar.bank_* $name]} {
                error "bank $bank: an input is launched by $name, not by an interface flop"
            }
            continue
        }
        if {[string match hold* $name] || [string match sg13g2_dlygate* $master]} { incr count }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend stack $input }
        }
    }
    return $count
}

# fast corner: hold at the banks' inputs, for the slow session
if {$corner eq "fast"} {
    set output [open $figures w]
    puts $output [list period $period database [file normalize $::env(LEAD_DB)] parasitics $spef]
    for {set bank 0} {$bank < 12} {incr bank} {
        lassign [inputs_worst $bank min] slack pin start
        set cells [hold_cells $bank]
        puts $output [list $bank $slack $cells $pin $start]
        puts [format "bank %2d inputs hold %.4f ns at %s from %s, %d hold cells" $bank $slack $pin $start $cells]
    }
    close $output
    exit
}

# slow corner: the figures of the fast session must be of the same database and period
set input [open $figures]
set records [split [string trim [read $input]] \n]
close $input
set heading [lindex $records 0]
if {[dict get $heading database] ne [file normalize $::env(LEAD_DB)]} {
    error "$figures is of [dict get $heading database]"
}
if {abs([dict get $heading period] - $period) > 0.0005} { error "$figures was timed at [dict get $heading period] ns" }
foreach record [lrange $records 1 end] {
    lassign $record bank slack cells
    set hold($bank) [list $slack $cells]
}

set table {}
for {set bank 0} {$bank < 12} {incr bank} {
    if {![info exists hold($bank)]} { error "$figures has no figures for bank $bank" }
    set macro [$bank_inst($bank) getName]
    set clock_late [checked [get_property [get_pins $macro/A_CLK] arrival_max_rise] "bank $bank clock arrival"]

    set flops {}
    set flops_early ""
    for {set bit 0} {$bit < 64} {incr bit} {
        set flop [$read_flop($bank,$bit) getName]
        lappend flops [get_cells $flop]
        set early [checked [get_property [get_pins $flop/CLK] arrival_min_rise] "bank $bank flop $bit clock arrival"]
        if {$flops_early eq "" || $early < $flops_early} { set flops_early $early }
    }

    set path_ends [find_timing_paths -from [get_cells $macro] -to $flops -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} { error "no read path timed from bank $bank" }
    set path_end [lindex $path_ends 0]
    set read_slack [checked [ns [$path_end slack]] "bank $bank read slack"]
    set credit [checked [ns [$path_end check_crpr]] "bank $bank read path credit"]

    set input_setup [lindex [inputs_worst $bank max] 0]
    lassign $hold($bank) input_hold cells
    lappend table [list $bank $clock_late $flops_early [expr {$flops_early - $clock_late}] $credit $read_slack \
        $input_setup $input_hold $cells]
}

# table and summary
set report [open $::env(LEAD_REPORT) w]
set lines [list \
    [format "burgas_ddc banks' clock lead, smp_clk %.3f ns, func: setup at %s, hold at %s" $period \
        slow_1p08V_125C fast_1p32V_m40C] \
    "database $::env(LEAD_DB)" \
    "parasitics $spef (setup), [dict get $heading parasitics] (hold)" \
    "partition views $::env(LEAD_VIEWS)" \
    "times in ns" \
    "" \
    [format "%4s  %10s  %11s  %6s  %6s  %10s  %12s  %11s  %10s" bank "clock late" "flops early" lead credit \
        "read setup" "inputs setup" "inputs hold" "hold cells"]]
foreach row $table {
    lappend lines [format "%4d  %10.4f  %11.4f  %6.3f  %6.3f  %10.3f  %12.3f  %11.3f  %10d" {*}$row]
}
proc least {table column} {
    lindex [lsort -real -index $column $table] 0
}
set least_lead [least $table 3]
set most_lead [lindex [lsort -real -decreasing -index 3 $table] 0]
set worst_read [least $table 5]
set worst_setup [least $table 6]
set worst_hold [least $table 7]
set cells 0
foreach row $table { incr cells [lindex $row 8] }
lappend lines "" [format "summary at %.3f ns: lead %.3f to %.3f ns (least at bank %d), read setup %.3f ns (bank %d), credit %.3f ns\
there, inputs setup %.3f ns (bank %d), inputs hold %.3f ns (bank %d), %d hold cells at the banks' inputs" \
    $period [lindex $least_lead 3] [lindex $most_lead 3] [lindex $least_lead 0] [lindex $worst_read 5] [lindex $worst_read 0] \
    [lindex $worst_read 4] [lindex $worst_setup 6] [lindex $worst_setup 0] [lindex $worst_hold 7] [lindex $worst_hold 0] \
    $cells]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
