# Each of the flow's checks must stop a stage on its own kind of fault. The cases
# damage one copy of the placed partition in turn, each adding a fault that the
# earlier ones leave alone, and every case expects an error.

source flow/common/platform.tcl
source flow/common/checks.tcl

set cases $::env(FLOW_OUT)
file mkdir $cases
set missed 0

proc expect_error {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "$name: stopped as expected ($message)"
    } else {
        puts "$name: NOT stopped"
        incr ::missed
    }
}

read_db $::env(FLOW_IN)

# an output without a budget leaves its path unconstrained
set bad_sdc $cases/unconstrained_output.sdc
set out [open $bad_sdc w]
foreach line [split [read [open constraints/ddc_channel.sdc]] \n] {
    if {![string match "set_output_delay*out_*" $line]} { puts $out $line }
}
close $out
expect_error unconstrained_output {
    read_sdc $::bad_sdc
    check_constraints
}

# a constraint that names no port
set bad_sdc $cases/missing_port.sdc
set out [open $bad_sdc w]
puts $out [read [open constraints/ddc_channel.sdc]]
puts $out {set_input_delay -clock smp_clk 1.0 [get_ports no_such_port]}
close $out
expect_error missing_port { read_constraints $::bad_sdc }

# a cell whose supply pin is cut from its net
set inst [lindex [[ord::get_db_block] getInsts] 0]
[$inst findITerm VDD] disconnect
expect_error loose_supply { check_supplies }

# a macro half outside the core
set lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
set master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
if {$master eq "NULL"} {
    read_lef $lef
    set master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
}
set macro [odb::dbInst_create [ord::get_db_block] $master misplaced_macro]
$macro setLocation 0 0
$macro setPlacementStatus FIRM
expect_error macro_outside_core { check_macros }

if {$missed} { error "$missed faults were not stopped" }
