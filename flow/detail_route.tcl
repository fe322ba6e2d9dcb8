source flow/setup.tcl

read_db $::env(FLOW_DIR)/5_1_global_route.odb
source $::env(RC_SETTINGS)

# fill goes in before routing; decap cells are left out, since they break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set route_args [list -droute_end_iter 64 -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# rerouted long nets can break the antenna rule again, so diodes and routing repeat until it holds
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/detail_route_antennas.txt

write_db $::env(FLOW_DIR)/5_2_detail_route.odb
