# Netlist for hand-off

foreach name {VIEW_DB VIEW_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views_netlist: FAIL, $name is not set"
        exit 1
    }
}
read_db $::env(VIEW_DB)

# Leave out only the cells without a signal pin
# The flow's own netlist drops every physical-only cell, the antenna
# diodes included, but the parasitics name the diode pins. Timed with
# that netlist, a net loses the load of its diodes, which made flat
# timing of match_ready 64 ps optimistic in run r21.
set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend removed [$master getName]
        }
    }
}

# Count the diodes that stay
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
    }
}

write_verilog -remove_cells $removed $::env(VIEW_NETLIST)
puts "views_netlist: wrote $::env(VIEW_NETLIST) with $diodes antenna diodes, without [join [lsort $removed] {, }]"
