source flow/setup.tcl
source flow/repair.tcl

# the routed database of the stage before and the name of the repair stage that reads the parasitics
set source_stage [expr {[info exists ::env(EXTRACT_FROM)] ? $::env(EXTRACT_FROM) : "5_2_detail_route"}]
set repair_stage [expr {[info exists ::env(EXTRACT_FOR)] ? $::env(EXTRACT_FOR) : "5_3_eco"}]
read_db $::env(FLOW_DIR)/$source_stage.odb
separate_net_names
set_cut_resistances

# parasitics of the routed design for the repair stage; the database is not written after extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/${repair_stage}_start.spef

# sign-off's slow corner with a further 8% on the capacitance as the repair margin
write_scaled_spef $::env(FLOW_DIR)/${repair_stage}_start.spef $::env(FLOW_DIR)/${repair_stage}_margin.spef 1.21
