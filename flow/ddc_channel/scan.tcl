source flow/common/platform.tcl
source flow/common/scan.tcl
read_db $::env(FLOW_IN)

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped for scan flops"

write_db $::env(FLOW_OUT)/ddc_channel.odb
write_def $::env(FLOW_OUT)/ddc_channel.def
