# Floorplan with planted faults

# Turn bank V0 to face away from band A and move hit_valid to the east edge
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^u_vis_table[./]u_bank_0[./]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
    }
}
set die [$block getDieArea]
place_pin -pin_name hit_valid -layer Metal3 -pin_size {1.0 0.2} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [expr {[$die yMax] / 2}]]]
write_db $::env(BAD_DB)
puts "floorplan_bad: wrote $::env(BAD_DB)"
