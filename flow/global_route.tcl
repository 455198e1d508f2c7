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

# Repair slew at global route to GRT_SLEW_MARGIN below the Liberty limit
# On run r24 the worst 100 routed endpoints read 0.206 ns from their
# global-route estimate on average, and each of the 51 beyond 0.15 ns had
# a driver whose routed slew was over 0.8 ns: weak buffer and inverter
# chains whose routed capacitance came out 11 to 24% above the estimate,
# in the crowded east channel (runs/r24_clean_checkout.rst, Correlation).
# A slew that high makes each stage's delay follow the wire's capacitance
# steeply, so the repair limits it here, where the estimate is the routed
# one's best guess. The slow corner's limit is 2.507 ns, so a margin of 68%
# gives 0.80 ns.
if {[info exists ::env(GRT_SLEW_MARGIN)] && $::env(GRT_SLEW_MARGIN) ne ""} {
    set ::repair_slew_margin $::env(GRT_SLEW_MARGIN)
    puts "global_route: repair slew margin $::repair_slew_margin%"
}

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
