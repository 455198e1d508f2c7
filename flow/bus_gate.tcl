# Bus clock gate placement

# Move the stage 1 gate to the tp_in_valid pin
# tp_in_valid arrives 3.6 ns into the cycle and feeds only this gate's
# enable, while the gate's clock output can take the tree's buffers to the
# flops. Global placement leaves the gate amid its 256 flops, so it is set
# at the pin here and legalized later with the rest.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_tp_bus[./]u_stage_1_gate[./]} [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 1} {
    error "bus_gate: expected one stage 1 clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
set pin [[$block findBTerm tp_in_valid] getBBox]
set core [$block getCoreArea]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 7.56]}]
$gate setLocation $x $y
puts [format "bus_gate: [$gate getName] moved to (%.2f, %.2f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
