read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# replay lane 0 turned to face down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *replay*lane0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# the clock moved to the east edge
set die [$block getDieArea]
place_pin -pin_name clk -layer Metal3 -pin_size {0.3 0.3} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]]

# a flop without scan
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] plain_flop]
$flop setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$flop setPlacementStatus PLACED

# an apb core-side register moved to the northeast corner
set register [$block findInst u_apb_regs.commit_seen_reg]
set core [$block getCoreArea]
$register setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 20000}]

write_db $::env(BAD_DB)
