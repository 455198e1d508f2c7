# Slew, load and wire-length repair

# Repair with the margins of the settings
# A stage may set ::repair_slew_margin to repair slew to a tighter limit
# than the settings' margin (global routing does, see global_route.tcl).
proc ::repair_design_helper {} {
    set slew_margin $::env(SLEW_MARGIN)
    if {[info exists ::repair_slew_margin]} {
        set slew_margin $::repair_slew_margin
    }
    puts "Perform buffer insertion and gate resizing, slew margin $slew_margin%..."
    log_cmd repair_design -verbose -match_cell_footprint \
        -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
}
