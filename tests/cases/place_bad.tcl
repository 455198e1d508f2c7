# Placed design with planted faults

# Unhook the array supply of one SRAM and move another off the grid
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_flash_store[./]u_bank_1[./]} [$inst getName]]} {
        [$inst findITerm VDDARRAY!] disconnect
    }
    if {[regexp {^u_vis_table[./]u_bank_3[./]} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1}] $y
        $inst setPlacementStatus LOCKED
    }
}
write_db $::env(BAD_DB)
puts "place_bad: wrote $::env(BAD_DB)"
