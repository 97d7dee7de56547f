set_thread_count $::env(FLOW_THREADS)
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
