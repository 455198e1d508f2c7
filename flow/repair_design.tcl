# Slew, load and wire-length repair

# Buffer long wires by length, with margins on slew and load
# Sign-off times the slow corner with extraction about 11% above the
# nominal rules that the estimates follow, so the repair aims 15% inside
# the Liberty limits. A wire of more than 500 um gets repeaters whatever
# its load: in run r15 the trigger-primitive bus wires of 1.3 mm left a
# stage-1 register driving 440 fF against its 300 fF limit, and nets
# that reach a wall buffer over a long wire left 3.1 ns of slew.
proc ::repair_design_helper {} {
    puts "Perform buffer insertion and gate resizing..."
    log_cmd repair_design -verbose -match_cell_footprint \
        -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
        -max_wire_length $::env(MAX_WIRE_LENGTH)
}
