set_net_routing -layers Metal4-Metal5 $trunks
