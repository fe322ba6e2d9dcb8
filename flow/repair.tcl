# rebuffer chains: repair_timing can string many single-fanout buffers on one net and then give up on it
proc single_load {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
        return [lindex $loads 0]
    }
    return NULL
}

proc rebuffer_chains {min_length} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && [single_load [$input getNet]] ne "NULL"} {
            continue
        }
        set chain [list $inst]
        while {1} {
            set output [lindex [lmap iterm [[lindex $chain end] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            set load [single_load [$output getNet]]
            if {$load eq "NULL" || ![string match rebuffer* [[$load getInst] getName]]} {
                break
            }
            lappend chain [$load getInst]
        }
        if {[llength $chain] >= $min_length} {
            lappend found {*}[lmap member $chain {$member getName}]
        }
    }
    return $found
}

# Verilog and SPEF have one name space for cells and nets, and the clock tree scripts name each buffer's
# net after the buffer, so those nets take a suffix
proc separate_net_names {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
        }
    }
}

# The platform's RC settings store via resistances of a tenth of the technology LEF's in the database,
# and sign-off extracts with the LEF's, so extraction puts those back first.
proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast corner with
# 0.88 times, through the SPEF's capacitance unit.
proc write_scaled_spef {source target scale} {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $source > $target
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $target}]} {
        error "no capacitance unit scaled in $target"
    }
}

# nets over a slew or capacitance limit on the extracted parasitics, read before anything estimates them
proc electrical_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -corner slow
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
