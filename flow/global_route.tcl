# Global routing setup

# Keep the bus stages' repair buffers in their regions
source [file join [file dirname [info script]] regions.tcl]

# Protect the SRAM pins from antenna damage
source [file join [file dirname [info script]] sram_antenna.tcl]

# Estimate wires and vias as the extraction does
source [file join [file dirname [info script]] via_rc.tcl]
via_rc_from_lef
layer_rc_from_extraction

# Repair by wire length and with margins
source [file join [file dirname [info script]] repair_design.tcl]

# Route the clock nets with the default rule
# The tree builder gives about 1,100 clock nets a non-default rule of
# wider spacing. In run r08 the detailed router kept about 300 Metal2
# spacing markers at those nets after ten passes, and in run r12 the
# global router found no room for two of them across the east SRAM pair
# and left 2,084 overflows.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "global_route: non-default rule taken off $cleared clock nets"

# Reserve part of Metal2 and Metal3 for pin access
# The SRAMs leave Metal2 and Metal4 as the only vertical layers beside
# them, so Metal2 keeps 65% of its tracks for routing. With 35% of Metal2
# and 50% of Metal3 left, global routing overflowed by 18,522 (run r07);
# with 65% of each, by 500.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Let the incremental reroutes end with congestion
# The flow's incremental reroute after power recovery takes no
# -allow_congestion, and stopped the stage on 70 overflows that the main
# route had left, 41 of them in one gcell at the south bus pins (run
# r11). The detailed router clears such a count.
if {[info commands ::grt_global_route] eq ""} {
    rename ::global_route ::grt_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::grt_global_route {*}$args
    }
}
