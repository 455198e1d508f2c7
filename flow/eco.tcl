# Timing repair on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_in.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Keep the bus stages' repair buffers in their regions
source [file join [file dirname [info script]] regions.tcl]

# Estimate wires and vias as the extraction does
source [file join [file dirname [info script]] via_rc.tcl]
via_rc_from_lef
layer_rc_from_extraction

# Read the extracted wires at both corners
# The extraction runs in a session of its own, because extract_parasitics
# drops the router's patches from the database that it reads.
# Nets that the repair changes are estimated from the placement, since
# the stored global routes miss the antenna diodes that detailed routing
# added (RSZ-0074 in run r11).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) inconnu_fm_$corner.spef]
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_tns -min
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

eco_report "routed, before repair"

# Record the placement and connections
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [eco_net_pins $net]
    }
}

# Repair slew, load, setup and hold
# Fill cells are not placed yet, so the repair finds free sites among the
# logic. The clock nets are left alone.
global_route -start_incremental
repair_design -verbose -slew_margin 20 -cap_margin 20
repair_timing -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100 -verbose

# Legalize with the untouched cells locked
# Only new and resized cells can then move, which keeps the reroute small.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed or moved
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed_cells] cells added, moved or resized, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Report antennas on the new wires
# A repair here stops the detailed router on the congested guides that
# the incremental global route leaves (DRT-0352 in run r13), so the
# repair runs in a session of its own (eco_antenna.tcl).
check_antennas

if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
