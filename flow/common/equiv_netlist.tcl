source flow/common/platform.tcl
read_db $::env(FLOW_IN)

# scan outputs off
# Equivalence compares the functional mode, where the chains' outputs are not
# part of the design, so they leave this copy as they leave the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match $::env(FLOW_REMOVE_PORTS) [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog $::env(FLOW_OUT)
