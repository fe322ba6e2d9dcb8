set view_dir $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
set ::clock_tree_built 1

switch $::env(VIEW_STEP) {
    abstract {
        source flow/setup.tcl
        read_db $::env(FLOW_DIR)/6_final.odb
        write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
        write_verilog $view_dir/$top.v
        write_verilog -include_pwr_gnd $view_dir/${top}_pg.v
    }
    extract {
        read_db $::env(FLOW_DIR)/6_final.odb

        # cut resistances as the sign-off extraction sets them
        foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }

        # the router's patches are gone once this runs, so the database is not written again
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $view_dir/${top}_typ.spef
    }
    func -
    shift {
        # each mode in a session of its own, since a port's delay against a reference pin can't be replaced
        source flow/setup.tcl
        read_db $::env(FLOW_DIR)/6_final.odb
        read_spef -corner slow $view_dir/${top}_slow.spef
        read_spef -corner fast $view_dir/${top}_fast.spef
        read_sdc $::env([string toupper $::env(VIEW_STEP)]_SDC)
        set sdc $view_dir/${top}_$::env(VIEW_STEP).sdc
        write_sdc -no_timestamp $sdc

        # write_sdc leaves out the analysis type, and the early and late derates hold only for on-chip variation
        set file [open $sdc a]
        puts $file "set_operating_conditions -analysis_type on_chip_variation"
        close $file
    }
    slow -
    fast {
        # one corner per session, or every view takes the slow corner's clock-to-output
        set corner $::env(VIEW_STEP)
        set kit_corner [string toupper $corner]
        read_liberty $::env(${kit_corner}_CELL_LIB)
        foreach lib $::env(${kit_corner}_MACRO_LIBS) {
            read_liberty $lib
        }
        read_db $::env(FLOW_DIR)/6_final.odb
        read_spef $view_dir/${top}_$corner.spef

        # write_timing_model counts a port's driving cell into every arc, so these constraints have none
        read_sdc $::env(UNDRIVEN_SDC)
        write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
    }
    default {
        error "unknown VIEW_STEP $::env(VIEW_STEP)"
    }
}
