set_thread_count $::env(VIEW_THREADS)
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(VIEW_OUT)

# netlists
# Fill, tap and decap cells have no signal pin, so they stand only in the netlist with supplies.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v

# parasitics, extracted as sign-off extracts them
# Each via is priced at the technology LEF's resistance per cut, and the one model of the kit's rules is
# scaled in capacitance by 1.12 for the slow corner and 0.88 for the fast one, the spread that sign-off times.
# The typical corner keeps the extracted capacitance.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extracted $out/${design}_extracted.spef
write_spef $extracted

foreach corner $::env(VIEW_CORNERS) {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set input [open $extracted]
    set output [open $out/${design}_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {$line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $scale PF"
            incr scaled
        }
        puts $output $line
        if {[string match {\*NAME_MAP*} $line]} break
    }
    fcopy $input $output
    close $input
    close $output
    if {$scaled != 1} { error "no capacitance unit of 1 PF in $extracted" }
}
file delete $extracted
puts "handoff: $design netlists and parasitics written"
