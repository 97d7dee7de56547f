# netlist and extracted parasitics of one routed level, for the checks across the hierarchy
set_thread_count $::env(CHECK_THREADS)
if {![file exists $::env(CHECK_DB)]} { error "no routed database $::env(CHECK_DB)" }
read_db $::env(CHECK_DB)

# One rules model exists for the kit, so the same parasitics serve the slow and fast corners.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
file mkdir [file dirname $::env(CHECK_OUT)]
write_spef $::env(CHECK_OUT).spef
write_verilog $::env(CHECK_OUT).v
