source flow/common/platform.tcl
read_db $::env(FLOW_IN)

write_gds -tech $orfs_platform/sg13g2.lyt \
    -cells $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $::env(FLOW_OUT)/ddc_channel.gds
