set check check-fanout

proc fail {message} {
    puts "$::check FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit_ref [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set database [env_or FANOUT_ODB build/flow/3_2_place.odb]
set liberty_files [concat \
    [env_or SLOW_CELL_LIB $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [env_or SLOW_MACRO_LIBS ""]]
set limit [env_or FANOUT_LIMIT 24]

# derotation: stage 16 is the egress FIFO write, stage 1 the capture of the replay read
set derotation_stages 15

# correlation ends at the position records that frame sync reads
set record_pattern {(^|[./])position_(valid|index|metric|peak|hyp|s[01]_(re|im)|theta)\M}

if {![string is integer -strict $limit]} {
    fail "cannot run, FANOUT_LIMIT is not a number: $limit"
}
foreach file [concat $liberty_files [list $database]] {
    if {![file readable $file]} {
        fail "cannot run, missing $file"
    }
}

if {[catch {
    foreach file $liberty_files {
        read_liberty $file
    }
    read_db $database
} message]} {
    fail "cannot run, $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "cannot run, $database holds no design"
}

# placed database only
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "cannot run, $unplaced instances are not placed in $database"
}

# cell kinds
set registers [dict create]
foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    dict set registers [$inst getName] $inst
}

array set kinds {}
proc inst_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[dict exists $::registers [$inst getName]]} {
        return register
    }
    set name [$master getName]
    if {[info exists ::kinds($name)]} {
        return $::kinds($name)
    }
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "cannot run, no Liberty cell for $name"
    }
    set has_output 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set has_output 1
        }
    }
    if {!$has_output} {
        # antenna diodes load a net but carry no logic
        set kind none
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set kind through
    } elseif {[regexp {_(s?lgcp|dlh|dll|sighold)} $name]} {
        # clock gates, latches and bus holders
        set kind state
    } else {
        set kind logic
    }
    set ::kinds($name) $kind
    return $kind
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc data_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# registers and macros that drive the given nets through logic alone
proc drivers {nets} {
    set found [dict create]
    set visited [dict create]
    set pending $nets
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            switch [inst_kind $inst] {
                register - macro {
                    dict set found [$inst getName] $inst
                }
                logic - through {
                    foreach input [$inst getITerms] {
                        if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
                            lappend pending [$input getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}

# A register whose data input depends on its own output holds state (a counter, a state machine, a hold
# multiplexer), so it is no pipeline stage, and tracing stops there.
proc holds_state {inst} {
    return [dict exists [drivers [data_nets $inst]] [$inst getName]]
}

# Registers upstream of the start nets, one register stage at a time, up to the given depth (0: no depth).
# Returns register name and stage, 1 for the registers that drive the start nets.
proc pipeline {start_nets depth} {
    set stages [dict create]
    set frontier [drivers $start_nets]
    set stage 1
    while {[dict size $frontier] > 0 && ($depth == 0 || $stage <= $depth)} {
        set next {}
        dict for {name inst} $frontier {
            if {[dict exists $stages $name] || [inst_kind $inst] ne "register" || [holds_state $inst]} {
                continue
            }
            dict set stages $name $stage
            lappend next {*}[data_nets $inst]
        }
        set frontier [drivers $next]
        incr stage
    }
    return $stages
}

proc sinks_of {net} {
    set sinks 0
    set visited [dict create]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            switch [inst_kind $inst] {
                through {
                    lappend pending {*}[output_nets $inst]
                }
                none {
                }
                default {
                    incr sinks
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr sinks
            }
        }
    }
    return $sinks
}

# egress FIFOs: the macros whose read data reaches the egress data ports
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[string match m_axis_tdata* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend port_nets [$bterm getNet]
    }
}
if {[llength $port_nets] == 0} {
    fail "cannot run, no m_axis_tdata port in $database"
}
set egress {}
set frontier [drivers $port_nets]
set seen [dict create]
for {set level 0} {$level < 8 && [llength $egress] == 0} {incr level} {
    set next {}
    dict for {name inst} $frontier {
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[inst_kind $inst] eq "macro"} {
            lappend egress $inst
        } else {
            lappend next {*}[data_nets $inst]
        }
    }
    set frontier [drivers $next]
}
if {[llength $egress] == 0} {
    fail "cannot run, no macro drives m_axis_tdata within 8 register stages"
}

set write_nets {}
foreach macro $egress {
    foreach iterm [$macro getITerms] {
        if {[string match {?_DIN*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend write_nets [$iterm getNet]
        }
    }
}
set derotation [pipeline $write_nets $derotation_stages]

set record_registers {}
dict for {name inst} $registers {
    if {[regexp $record_pattern $name]} {
        lappend record_registers $inst
    }
}
set record_inputs {}
foreach inst $record_registers {
    lappend record_inputs {*}[data_nets $inst]
}
if {[llength $record_registers] == 0} {
    fail "cannot run, no position record register in $database"
}
set correlation [pipeline $record_inputs 0]
foreach inst $record_registers {
    dict set correlation [$inst getName] 0
}

foreach {label stages} [list derotation $derotation correlation $correlation] {
    if {[dict size $stages] == 0} {
        fail "cannot run, no $label register found in $database"
    }
}

set results {}
set counted [dict create]
foreach {label stages} [list derotation $derotation correlation $correlation] {
    dict for {name stage} $stages {
        if {[dict exists $counted $name]} {
            continue
        }
        dict set counted $name 1
        set sinks 0
        foreach net [output_nets [dict get $registers $name]] {
            incr sinks [sinks_of $net]
        }
        lappend results [list $sinks $name $label $stage]
    }
}

# every register checked, for the run records
set report [env_or FANOUT_REPORT ""]
if {$report ne ""} {
    set handle [open $report w]
    foreach result [lsort -integer -decreasing -index 0 $results] {
        puts $handle [join $result " "]
    }
    close $handle
}

puts "[dict size $derotation] derotation registers ([llength $egress] egress FIFOs, $derotation_stages stages up from their write data),\
    [dict size $correlation] correlation registers (up from [llength $record_registers] position record bits)"
set results [lsort -integer -decreasing -index 0 $results]
puts "largest fanouts, counted through buffers and inverters:"
foreach result [lrange $results 0 9] {
    puts [format "  %4d  %-11s %s" [lindex $result 0] [lindex $result 2] [lindex $result 1]]
}

lassign [lindex $results 0] largest worst
set summary "largest fanout $largest sinks at $worst, [llength $results] pipeline flip-flops checked (limit $limit)"
if {$largest > $limit} {
    set over 0
    foreach result $results {
        if {[lindex $result 0] > $limit} {
            incr over
        }
    }
    fail "$summary, $over over the limit"
}
puts "$check PASS: $summary"
