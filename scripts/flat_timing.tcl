source scripts/flat_design.tcl

# worst setup and hold of the mode at this corner
set reports $::env(CHECK_REPORTS)
file mkdir $reports
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_$name.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/setup_$name.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_$name.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $reports/hold_$name.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "pass"}]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
set period [get_property [get_clocks smp_clk] period]
set line [format "%s %s %s setup %.3f tns %.3f ends %d hold %.3f ends %d smp_clk %.3f" $verdict $mode $corner $setup $tns \
    $setup_ends $hold $hold_ends $period]
puts "flat: $line"
set summary [open $reports/summary_$name.txt w]
puts $summary $line
close $summary
if {$verdict eq "FAIL"} { exit 1 }
