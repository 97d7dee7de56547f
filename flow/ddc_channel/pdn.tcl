source flow/common/platform.tcl
read_db $::env(FLOW_IN)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# grid
# The Metal5 straps are the partition's supply pins, which the top reaches from
# TopMetal1. A 60 um pitch keeps the rail drop far under the partition's share.
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch 60.0 -offset 30.0
add_pdn_stripe -grid core -layer Metal5 -width 2.4 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)/ddc_channel.odb
