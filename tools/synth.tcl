# gatesyn tools/synth.tcl, with its settings in the environment (tools.mk sets them)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
# The slow corner comes first: it sets the units and the timing that synthesis aims at.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# cells left to layout
# Plain flops are swapped for their scan twins after the floorplan, so synthesis may
# not pick a scan flop, and clock gates stand only where the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# registers as written
# Registers keep the names and polarity of the RTL so that the RTL check and equivalence
# can pair them, and constant or equal ones stay for the same reason.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set blackboxes {}
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]] {
    if {$module ne ""} { lappend blackboxes -blackbox $module }
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
link_design $top

# constraints
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist $out/$top.v
write_hints $out/hints
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/reports/paths.rpt
report_wns > $out/reports/wns.rpt
report_tns >> $out/reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/rules.rpt
