source flow/setup.tcl
source flow/repair.tcl

read_db $::env(FLOW_DIR)/5_2_detail_route.odb
separate_net_names
set_cut_resistances

# parasitics of the routed design for the repair stage; the database is not written after extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_3_eco_start.spef

# sign-off's slow corner with a further 8% on the capacitance as the repair margin
write_scaled_spef $::env(FLOW_DIR)/5_3_eco_start.spef $::env(FLOW_DIR)/5_3_eco_margin.spef 1.21
