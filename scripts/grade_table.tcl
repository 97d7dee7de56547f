set level $::env(GRADE_LEVEL)
set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set side $::env(GRADE_SIDE)
set period $::env(GRADE_PERIOD)
set out $::env(GRADE_OUT)
set_thread_count $::env(GRADE_THREADS)

set inputs [list $::env(GRADE_DB) $::env(GRADE_SPEF) {*}$::env(GRADE_SDC)]
if {$level eq "burgas_ddc"} { lappend inputs $::env(GRADE_VIEWS)_$corner.lib }
foreach file $inputs {
    if {![file exists $file]} { error "missing $file" }
}
file mkdir $out
file delete $out/endpoints.tsv $out/worst.rpt $out/summary.txt $out/unclassed.txt

# libraries of one corner, the partitions by their timing views as sign-off times the top
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
if {$level eq "burgas_ddc"} {
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        read_liberty $platform/lib/${macro}_$macro_corner.lib
    }
    read_liberty $::env(GRADE_VIEWS)_$corner.lib
}
read_db $::env(GRADE_DB)

# the mode's constraints at the grade's sample period, on sign-off's parasitics, with the checks that sign-off
# adds; the parasitics are read again after the constraints, whose arrival queries fix each net's model
set spef $::env(GRADE_SPEF)
read_spef $spef
set ::SMP_PERIOD_NS $period
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $::env(GRADE_SDC) { source $sdc }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

set timed_period [expr {[get_property [get_clocks smp_clk] period]}]
if {abs($timed_period - $period) > 0.0005} { error "smp_clk is timed at $timed_period ns, not at $period ns" }

# Nets without parasitics would be timed as ideal wires. Only a few tie nets may lack them.
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report: $annotation"
}
set net_count [llength [get_nets *]]
if {100.0 * ($unannotated + $partial) / $net_count > 0.1} {
    error "$unannotated unannotated and $partial partly annotated drivers of $net_count nets"
}

# classes in order, the first whose every condition matches taking the path; a condition is a field
# (role, clocks as launch>capture, start, end, end_cell) and a pattern
set classes(ddc_channel) {
    "reset recovery and removal"       {role {^(recovery|removal)$}}
    "port paths"                       {start {^[^/]+$}}
    "port paths"                       {end {^[^/]+$}}
    "NCO accumulator"                  {end {^u_nco\.}}
    "sine table"                       {end {^g_slot\[\d\]\.u_sine_table\.}}
    "mixer"                            {end {^g_slot\[\d\]\.u_mixer\.}}
    "CIC integrators"                  {end {^(u_first_in_phase|u_first_quadrature|g_integrator\[\d\]\.u_(in_phase|quadrature))\.}}
    "CIC combs"                        {end {^u_comb\.}}
    "decimation control"               {end {^u_decimator\.}}
    "half-band FIR"                    {end {^u_halfband\.}}
    "packer"                           {end {^u_packer\.}}
    "input register and sample delay"  {end {^[^.]+/}}
}
set classes(burgas_ddc) {
    "reset recovery and removal"                 {role {^(recovery|removal)$}}
    "clock-gating checks"                        {end_cell {^sg13g2_slgcp}}
    "crossings smp_clk and rd_clk (bounded)"     {clocks {^(smp_clk>rd_clk|rd_clk>smp_clk)$}}
    "crossings smp_clk and axi_clk"              {clocks {^(smp_clk>axi_clk|axi_clk>smp_clk)$}}
    "port paths"                                 {start {^[^/]+$}}
    "port paths"                                 {end {^[^/]+$}}
    "bank reads"                                 {start {^u_seg_store\.g_bank\[\d+\]\.u_bank\.u_macro/}}
    "directory reads"                            {start {^u_seg_store\.u_dir\.u_ram\.u_macro/}}
    "banks' inputs, interface flops to memories" {end {^u_seg_store\.g_bank\[\d+\]\.u_bank\.u_macro/}}
    "directory inputs"                           {end {^u_seg_store\.u_dir\.u_ram\.u_macro/}}
    "partitions' words into the crossbar"        {start {^u_chan\d/out_}}
    "scan links between partitions"              {start {^u_chan\d/scan_out}}
    "scan links between partitions"              {end {^u_chan\d/scan_in}}
    "configuration into the partitions"          {end {^u_chan\d/(cfg_|chan_id)}}
    "samples and trigger into the partitions"    {end {^u_chan\d/(adc|trig_)}}
    "resets into the partitions"                 {end {^u_chan\d/rst_n}}
    "banks' inputs, selection into the flops"    {end {^u_seg_store\.u_xbar\.bank_(addr|enable|write|wdata)}}
    "trigger"                                    {end {^u_trigger\.}}
    "read return path"                           {end {^u_seg_store\.u_xbar\.}}
    "readout loop generator"                     {end {^u_seg_store\.u_generator\.}}
    "readout mapping and control"                {end {^u_seg_store\.(u_map|u_control)\.}}
    "readout FIFO"                               {end {^u_seg_store\.(u_fifo|u_rd_reset|u_rd_reset_smp|u_hold_sync|u_ack_sync)\.}}
    "capture control"                            {end {^u_seg_store\.(g_capture\[\d\]\.|trigger_time)}}
    "directory control"                          {end {^u_seg_store\.u_dir\.}}
    "segment store control"                      {end {^u_seg_store\.[^.]+/}}
    "channel control"                            {end {^u_chan_control\d\.}}
    "timestamp"                                  {end {^u_timestamp\.}}
    "ADC input registers"                        {end {^u_adc_input\.}}
    "registers and AXI slave"                    {end {^u_(config_regs|axi_slave|command_bridge|shadow_config)\.}}
    "reset control"                              {end {^u_reset_control\.}}
}
if {![info exists classes($level)]} { error "no classes for level $level" }

proc class_of {fields} {
    foreach {name conditions} $::classes($::level) {
        set matched 1
        foreach {field pattern} $conditions {
            if {![regexp $pattern [dict get $fields $field]]} { set matched 0; break }
        }
        if {$matched} { return $name }
    }
    return ""
}

# worst path of every endpoint
set delay [dict get {setup max hold min} $side]
set path_ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $path_ends]} { error "no path timed in $level $mode $corner $side" }
set worst_end {}
foreach path_end $path_ends {
    set pin [$path_end pin]
    set endpoint [get_full_name $pin]
    set slack [expr {[$path_end slack] * 1e9}]
    if {[dict exists $worst_end $endpoint] && [lindex [dict get $worst_end $endpoint] 0] <= $slack} continue
    set launch [$path_end startpoint_clock]
    set capture [$path_end endpoint_clock]
    set end_cell [expr {[$pin is_top_level_port] ? "port" : [[[$pin instance] cell] name]}]
    dict set worst_end $endpoint [list $slack [$path_end check_role] \
        [expr {$launch eq "NULL" ? "none" : [get_name $launch]}] [expr {$capture eq "NULL" ? "none" : [get_name $capture]}] \
        [get_full_name [$path_end startpoint]] $end_cell $pin]
}

# class of each endpoint; a path that no class takes stops the table
set unclassed {}
set class_worst {}
set table [open $out/endpoints.tsv w]
puts $table [join {class slack role launch capture start end} \t]
dict for {endpoint record} $worst_end {
    lassign $record slack role launch capture start end_cell pin
    set fields [dict create role $role clocks $launch>$capture start $start end $endpoint end_cell $end_cell]
    set class [class_of $fields]
    if {$class eq ""} {
        lappend unclassed "$role $launch>$capture $start -> $endpoint"
        continue
    }
    if {![dict exists $class_worst $class] || [lindex [dict get $class_worst $class] 0] > $slack} {
        dict set class_worst $class [list $slack $pin]
    }
    puts $table [join [list $class [format %.4f $slack] $role $launch $capture $start $endpoint] \t]
}
close $table
if {[llength $unclassed]} {
    set output [open $out/unclassed.txt w]
    puts $output [join $unclassed \n]
    close $output
    error "[llength $unclassed] endpoints in no class, such as [join [lrange $unclassed 0 4] {; }]"
}

# worst path of each class in full, clock paths and input pins shown
set report $out/worst.rpt
close [open $report w]
dict for {class worst} $class_worst {
    set output [open $report a]
    puts $output "class: $class"
    close $output
    report_checks -to [lindex $worst 1] -path_delay $delay -format full_clock_expanded -fields {input_pins} -digits 4 >> $report
}

set line [format "%s %s %s %s %s endpoints %d worst %.4f" $level $mode $corner $side $period \
    [dict size $worst_end] [worst_slack -$delay]]
set summary [open $out/summary.txt w]
puts $summary $line
close $summary
puts "grade: $line"
