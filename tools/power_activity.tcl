# The layout tool replays a bench run's port dump through the netlist and leaves each pin's activity
# for report_power, clock gates included, so no register dump is mapped by name.
proc load_activity {vcd scope} {
    report_power_profile -input_vcd $vcd -scope $scope
}
