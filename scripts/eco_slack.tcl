# Routed slack ahead of a repair round

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_in.odb 5_1_grt.sdc

# Time the extracted wires at both corners
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) inconnu_fm_$corner.spef]
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Count the clock pins over the slew limit
# Sign-off holds clock pins to 150 ps at typical; the slow corner's slew is
# the larger, so a pin within the limit here is within it there.
set clock_slews 0
foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(ECO_CLOCK_SLEW)} {
        incr clock_slews
    }
}

# Write the verdict for the repair loop
set met [expr {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $clock_slews == 0}]
set verdict [expr {$met ? "met" : "unmet"}]
puts [format "eco_slack: setup %.3f ns, hold %.3f ns, margins %s and %s ns, %d clock pins over %s ns of slew, %s" \
    $setup $hold $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $clock_slews $::env(ECO_CLOCK_SLEW) $verdict]
set channel [open [file join $::env(ECO_SPEF_DIR) slack] w]
puts $channel $verdict
close $channel
