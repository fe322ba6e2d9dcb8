read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box {rect} {
    global dbu
    set corners {}
    foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        lappend corners [format %.3f [expr {$value / double($dbu)}]]
    }
    return [join $corners]
}

# written aside and renamed at the end, so that a failed run leaves no partial file for make
set out [open $::env(PICTURE_SHAPES).part w]
puts $out "design [$block getName] [file rootname [file tail $::env(PICTURE_DB)]]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# macros and standard cells
set cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]]"
    } else {
        puts $out "cell [$inst getName] [$master getType] [box [$inst getBBox]]"
        incr cells
    }
}

# fences and other placement regions
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        puts $out "region [$region getName] [$region getRegionType] [box $boundary]"
    }
}

# signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [box $pin_box]"
        }
    }
}

# Synthesis names most combinational cells _NNN_ without their unit, so the drawing script takes their
# unit from their neighbours. Nets of many loads (resets, enables, clocks) are left out because they
# join every unit.
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 32} {
        continue
    }
    set members {}
    foreach iterm $iterms {
        lappend members [[$iterm getInst] getName]
    }
    puts $out "net [$net getName] [join [lsort -unique $members]]"
    incr nets
}
close $out
file rename -force $::env(PICTURE_SHAPES).part $::env(PICTURE_SHAPES)

puts "floorplan shapes: $cells cells, $nets nets in $::env(PICTURE_SHAPES)"
