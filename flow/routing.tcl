# signals on Metal2 to Metal5, with Metal1 left to pin access and the rails; clocks on the low-resistance
# Metal4 and Metal5, which have a quarter of the resistance of Metal2 per micron. Crowding Metal2 slows
# the detailed router most, so it keeps the most capacity back at global routing.
proc set_routing_settings {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Fill goes in before routing, without decap cells, since they break M1.b. Rerouted long nets can break
# the antenna rule again, so diodes and routing repeat until it holds.
proc route_with_fill {report_name} {
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set route_args [list -droute_end_iter 64 -output_drc $::env(REPORT_DIR)/${report_name}_drc.rpt -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        filler_placement $fill_cells
        global_connect
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORT_DIR)/${report_name}_antennas.txt
}
