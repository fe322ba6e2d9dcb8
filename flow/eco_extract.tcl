source flow/setup.tcl
source flow/repair.tcl

read_db $::env(FLOW_DIR)/5_2_detail_route.odb
source $::env(RC_SETTINGS)
separate_net_names

# parasitics of the routed design for the repair stage; the database is not written after extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_3_eco_start.spef
