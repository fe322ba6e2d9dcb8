set top $::env(DESIGN_TOP)
set cell_lib $::env(SLOW_CELL_LIB)
set out_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)

# cells and macros as black boxes
yosys read_liberty -lib $cell_lib
foreach lib $::env(SLOW_MACRO_LIBS) {
    yosys read_liberty -lib $lib
}

yosys read_slang --threads $::env(THREADS) --keep-hierarchy --top $top {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# Units stay whole until they are counted, the wrappers inside them are flattened. The header angle
# units are mapped on their own too: inside the large collector the mapper takes a far heavier wire-load
# model and builds their adders as buffered ripple chains (1.5 ns slower without wires).
set units {}
set unit_pattern [format {^tsa_\w+\$%s\.u_\w+(\.u_\w+_angle)?$} $top]
foreach module [split [string trim [yosys tee -q -s result.string select -list-mod *]] "\n"] {
    if {[regexp $unit_pattern $module]} {
        yosys setattr -mod -set keep_hierarchy 1 $module
        lappend units $module
    }
}

# clock gates come from the rtl
yosys setattr -set keep 1 t:sg13g2_slgcp_1

yosys flatten
yosys hierarchy -top $top
yosys proc

# Register arrays are mapped to flip-flops word by word here, since the memory passes of synth widen and
# narrow them and then name the flip-flops after the reshaped memory, which no longer match the rtl's.
yosys memory_map

# duplicated registers carry keep on their signal, and opt_merge only honours it on the cell
yosys setattr -set keep 1 w:* a:keep %i %ci1:+\[Q\] t:\$*dff* %i

yosys synth -top $top

# registers keep their rtl names
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys opt -purge

# Delay-oriented mapping, since the area script misses the clock on this kit. The mapper's fanout buffers
# are left out (5,500 of them), because placement buffers every net again from real distances.
set constraints [file join $out_dir abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
yosys setundef -zero
yosys abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" \
    -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)
yosys opt_clean -purge

# unit sizes before flattening
set report [open [file join $report_dir synth_units.txt] w]
puts $report [format "%-36s %-18s %8s %8s %8s %12s" instance module cells buffers flops area_um2]
set total_cells 0
set total_buffers 0
set total_area 0.0
foreach module [lsort $units] {
    set text [yosys tee -q -s result.string stat -liberty $cell_lib $module]
    regexp {Chip area for module[^:]*:\s+([0-9.]+)} $text -> area
    set cells [lindex [yosys tee -q -s result.string select -count $module/t:sg13g2_*] 0]
    set buffers [lindex [yosys tee -q -s result.string select -count $module/t:sg13g2_buf_*] 0]
    set flops [lindex [yosys tee -q -s result.string select -count $module/t:sg13g2_dfrbp*] 0]
    regexp {^(tsa_\w+)\$[^.]+\.(.+)$} $module -> name instance
    puts $report [format "%-36s %-18s %8d %8d %8d %12.1f" $instance $name $cells $buffers $flops $area]
    incr total_cells $cells
    incr total_buffers $buffers
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-36s %-18s %8d %8d %8s %12.1f" total "" $total_cells $total_buffers "" $total_area]
close $report

# one flat netlist
foreach module $units {
    yosys setattr -mod -unset keep_hierarchy $module
}
yosys flatten
yosys hierarchy -top $top
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys splitnets
yosys opt_clean -purge
yosys insbuf -buf sg13g2_buf_1 A X

yosys tee -o [file join $report_dir synth_check.txt] check -assert -mapped
set liberty_args [list -liberty $cell_lib]
foreach lib $::env(SLOW_MACRO_LIBS) {
    lappend liberty_args -liberty $lib
}
yosys tee -o [file join $report_dir synth_stat.txt] stat {*}$liberty_args
yosys write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir 1_synth.v]
