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
