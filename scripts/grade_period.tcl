# A check run for one grade names that grade's sample period in SMP_PERIOD_NS. The constraints must have taken
# it: constraints with a period of their own, or written for the other grade, would time the wrong grade.
# The shift mode's clocks have a period of their own, so it has nothing to compare.
proc check_grade_period {label mode} {
    if {![info exists ::env(SMP_PERIOD_NS)] || $mode eq "shift"} { return }
    set period [get_property [get_clocks smp_clk] period]
    puts [format "%s: smp_clk period %.3f ns, grade %s ns" $label $period $::env(SMP_PERIOD_NS)]
    if {abs($period - $::env(SMP_PERIOD_NS)) > 0.0005} {
        error [format "%s: smp_clk has a period of %.3f ns in the constraints, not the grade's %s ns" \
            $label $period $::env(SMP_PERIOD_NS)]
    }
}
