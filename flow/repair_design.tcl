# Slew, load and wire-length repair

# Repair with the margins of the settings
proc ::repair_design_helper {} {
    puts "Perform buffer insertion and gate resizing..."
    log_cmd repair_design -verbose -match_cell_footprint \
        -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
