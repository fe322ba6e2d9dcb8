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
