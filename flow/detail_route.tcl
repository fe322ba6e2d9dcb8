source flow/setup.tcl
source flow/routing.tcl

read_db $::env(FLOW_DIR)/5_1_global_route.odb
source $::env(RC_SETTINGS)

set_routing_settings
route_with_fill detail_route

write_db $::env(FLOW_DIR)/5_2_detail_route.odb
