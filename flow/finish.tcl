source flow/setup.tcl
source flow/timing_reports.tcl
source flow/repair.tcl

read_db $::env(FLOW_DIR)/5_4_recovery.odb
source $::env(RC_SETTINGS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/6_final.odb
write_verilog $::env(FLOW_DIR)/6_final.v
write_def $::env(FLOW_DIR)/6_final.def
write_sdc -no_timestamp $::env(FLOW_DIR)/6_final.sdc

# routed design figures
set block [ord::get_db_block]
set cells 0
set buffers 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name]} {
        incr fill
    } elseif {![$master isBlock]} {
        incr cells
        set cell [sta::find_liberty_cell $name]
        if {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]} {
            incr buffers
        }
    }
}

# timing on extracted parasitics, which reach the timer only through a SPEF; the extraction drops the
# router's patches, so the database is not written after it
unset_case_analysis [get_ports {test_mode scan_en}]
set_cut_resistances
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/6_final.spef
write_scaled_spef $::env(FLOW_DIR)/6_final.spef $::env(FLOW_DIR)/6_final_slow.spef 1.12
write_scaled_spef $::env(FLOW_DIR)/6_final.spef $::env(FLOW_DIR)/6_final_fast.spef 0.88
read_spef -corner slow $::env(FLOW_DIR)/6_final_slow.spef
read_spef -corner fast $::env(FLOW_DIR)/6_final_fast.spef
utl::redirectFileBegin $::env(REPORT_DIR)/final.txt
puts "cells $cells, buffers $buffers, fill cells $fill"
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_unit_slack slow
report_worst_paths slow 20
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals clk
utl::redirectFileEnd
