# After global placement

# Set the capture flops at their SRAM outputs
# This goes first, so that the scan chains are stitched through the
# capture flops where they will stay.
source [file join [file dirname [info script]] capture_place.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Move the stage 1 bus gate to its valid pin
source [file join [file dirname [info script]] bus_gate.tcl]

# Take the port buffers into the bus regions
# The ports were buffered before global placement, which kept the buffers
# out of the regions beside their own pins.
source [file join [file dirname [info script]] regions.tcl]
region_adopt

# Give the bus stage-1 flops the drive for the corridor
# Their outputs run 1.1 mm up the corridor beside 255 others, where the
# extraction finds about twice the average capacitance per micron: 325 fF
# on a sdfrbpq_1 (limit 300 fF) in run r20. The routed repair then resized
# them and rerouted their wires round the SRAMs (630 fF and two shorts on
# Metal5), so they are sized before routing instead.
set stage_1_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_tp_bus[./].*stage_1} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster $stage_1_master
        incr resized
    }
}
puts "global_place: $resized bus stage-1 flops made sg13g2_sdfrbpq_2"
