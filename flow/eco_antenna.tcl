# Antenna repair after the routed timing repair
#
# The timing repair reroutes its nets from an incremental global route
# that ends with congestion, and a repair_antennas there stopped the
# detailed router on the congested guides (DRT-0352 in run r13). In a
# session of its own, read from the repaired database, the same repair
# took run r14's 31 antenna nets to 3 in one round. Up to three rounds
# run here, as long as check_antennas finds a net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_antenna_drc.rpt -verbose 1]
set round 0
set nets [check_antennas]
puts "eco_antenna: $nets nets break an antenna rule after the timing repair"
while {$nets > 0 && $round < 3} {
    incr round
    if {![repair_antennas]} {
        puts "eco_antenna: round $round inserted no diode"
        break
    }
    detailed_route {*}$route_args
    set nets [check_antennas]
    puts "eco_antenna: $nets nets break an antenna rule after round $round"
}

if {![design_is_routed]} {
    error "eco_antenna: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_antenna.odb
