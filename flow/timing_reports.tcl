# worst setup slack, failing endpoints and tns of each unit, by the endpoint's unit
proc report_unit_slack {corner} {
    set worst [dict create]
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 200000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        if {![regexp {^(u_[a-z0-9_]+)[./]} $endpoint -> unit]} {
            set unit ports
        }
        if {![dict exists $worst $unit]} {
            dict set worst $unit [list $slack 0 0.0 $startpoint $endpoint]
        }
        lassign [dict get $worst $unit] unit_slack count tns start end
        dict set worst $unit [list $unit_slack [incr count] [expr {$tns + $slack}] $start $end]
    }
    puts [format "%-18s %8s %6s %10s  %s" unit wns count tns "worst path"]
    foreach unit [lsort [dict keys $worst]] {
        lassign [dict get $worst $unit] unit_slack count tns start end
        puts [format "%-18s %8.3f %6d %10.3f  %s -> %s" $unit $unit_slack $count $tns $start $end]
    }
    if {[dict size $worst] == 0} {
        puts "no failing setup endpoint at corner $corner"
    }
}

# late clock arrivals at every sink, grouped by the tap, gate or sram branch above it
proc clock_branch_arrivals {clock} {
    set port_arrival [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
    set groups [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
        dict lappend groups [clock_branch [sta::sta_to_db_pin $pin]] $arrival
    }
    return $groups
}

proc report_clock_arrivals {clock} {
    set groups [clock_branch_arrivals $clock]
    set all {}
    puts [format "%-44s %6s %8s %8s %8s" branch sinks earliest mean latest]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set arrivals [lsort -real [dict get $groups $group]]
        lappend all {*}$arrivals
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%-44s %6d %8.3f %8.3f %8.3f" $group [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
    }
    set all [lsort -real $all]
    puts [format "%s: insertion %.3f ns, skew %.3f ns over %d sinks" $clock [lindex $all end] \
        [expr {[lindex $all end] - [lindex $all 0]}] [llength $all]]
}

proc clock_branch {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return unknown
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {^clk_branch_[0-9]+_[0-9]+$} $name] || [string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
            return $name
        }
        set iterm [lindex [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    }
    return unknown
}

# worst setup paths with their start and end units and their length, as the sum of the Manhattan distances
# from each driver pin to the next pin along the path
proc pin_unit {name} {
    if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

proc report_worst_paths {corner count} {
    set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    set rows {}
    foreach path $paths {
        set length 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                set previous ""
                continue
            }
            set here [iterm_center $iterm]
            if {$previous ne "" && [$iterm isInputSignal]} {
                set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            }
            set previous $here
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {![info exists seen($end)]} {
            set seen($end) 1
            lappend rows [list [get_property $path slack] [pin_unit $start] [pin_unit $end] $length $start $end]
        }
    }
    puts [format "%8s %-18s %-18s %9s  %s" slack from to length "startpoint -> endpoint"]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        puts [format "%8.3f %-18s %-18s %6.0f um  %s -> %s" {*}$row]
    }
}

# centre of a pin in microns
proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
