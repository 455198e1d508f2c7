# After global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Move the stage 1 bus gate to its valid pin
source [file join [file dirname [info script]] bus_gate.tcl]
