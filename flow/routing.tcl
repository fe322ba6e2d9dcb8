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

# pins of a net, to find the nets whose pins a repair moves or changes
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap term [$net getBTerms] {$term getName}]]]
}

# cells and net connections as routed, before a repair
proc routed_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set connections [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set connections [$net getName] [net_pins $net]
        }
    }
    return [list $cells $connections]
}

# The wires of every net on a new, resized or moved cell are destroyed, and of every routed net whose pins
# changed, since a buffer put into a routed net leaves the old wire on a net with other pins. The
# incremental routes then route them again.
proc destroy_changed_wires {block snapshot} {
    lassign $snapshot cells connections
    set touched [dict create]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getId] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $connections [$net getName]] && [dict get $connections [$net getName]] ne [net_pins $net]} {
            dict set touched [$net getId] $net
        }
    }
    set rerouted 0
    dict for {id net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    return [list [dict size $touched] $rerouted]
}
