# Clock tree completion and timing repair

set block [ord::get_db_block]
set db [ord::get_db]

# Estimate wires and vias as the extraction does
source [file join [file dirname [info script]] via_rc.tcl]
via_rc_from_lef
layer_rc_from_extraction
estimate_parasitics -placement

# Repair by wire length and with margins
source [file join [file dirname [info script]] repair_design.tcl]

# Split clock nets over the fanout limit
# The tree builder leaves a few root nets of gated trees with 16 loads
# when the H-tree levels between them collapse. Each gets one more level
# of buf_16, one for every eight loads, so its branches stay balanced.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set loads [lsort -integer -index 1 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
        set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        set name [$net getName]_split_$g
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
    incr split
}
puts "post_cts: $split clock nets split to eight loads or fewer"
estimate_parasitics -placement

# Rebuild the delay chains from delay cells
source [file join [file dirname [info script]] clock_delay.tcl]
clock_delay_chains

# Take every clock net off the far side of the visibility pairs
source [file join [file dirname [info script]] clock_sides.tcl]
set crossings [llength [clock_crossings]]
set moved [clock_crossings_mend]
puts "post_cts: $crossings clock nets crossed a visibility pair after the tree, $moved drivers moved beyond a pair's end"
estimate_parasitics -placement

# Buffer the data nets that cross a visibility pair at the wall's end
# The clock tree crosses no pair by now, so this adds no clock buffer, and
# the SRAM clocks are hung on the tree only afterwards, on nets of their
# own side, so that no later buffer changes their lead.
source [file join [file dirname [info script]] wall_buffers.tcl]
wall_buffers
estimate_parasitics -placement

# Hang the SRAM clocks on the tree ahead of the registers
# The read path gains what the SRAM clock leads by. The address, data and
# mask inputs need hold against a clock that arrives early by that lead,
# with 0.05 ns of hold uncertainty and 5% OCV on two branches that share
# little of the tree (about 3.65 and 2.85 ns at the slow corner). At the
# slow corner 1.0 ns of SRAM hold less 0.35 ns of clock-to-output, plus
# 0.05 ns and 0.33 ns of OCV, needs a lead of 1.03 ns. The fast corner
# keeps about 0.48 of the slow lead, and needs 0.40 ns of hold less
# 0.17 ns, plus 0.05 ns and 0.16 ns, or 0.44 ns, which a slow lead of
# 0.92 ns gives. A lead of 1.1 ns leaves about 0.07 ns at slow and 0.09 ns
# at fast, so no SRAM input needs a hold buffer in the pin keep-out,
# where there are no rows. Each SRAM takes a tree net with a spare load
# within 250 um of its clock pin, on the pin's own side of the visibility
# pairs, the one whose driver switches nearest the target without falling
# short of the lead by more than 0.1 ns where one is in reach, and no net
# takes two.
# Only nets above the first clock gate qualify, so that no SRAM clock
# stops with a gated group.
set sram_clock_lead 1.1
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $sram_clock_lead}]
puts [format "post_cts: register mean clock arrival %.3f ns, SRAM clock target %.3f ns" $mean $target]
set walls [clock_walls]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst findITerm A_CLK] getNet] eq "NULL"} {
        lassign [[$inst findITerm A_CLK] getAvgXY] found x y
        lappend sram_pins [list $inst $x $y]
    }
}
set candidates {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $loads >= 8} continue
    if {[string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} continue
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near 0
    foreach sram $sram_pins {
        if {abs($x - [lindex $sram 1]) + abs($y - [lindex $sram 2]) <= [ord::microns_to_dbu 1000]} {
            set near 1
        }
    }
    if {!$near} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    lappend candidates [list $net $arrival $x $y [clock_side $walls $x $y]]
}
foreach sram $sram_pins {
    lassign $sram inst pin_x pin_y
    set pin [$inst findITerm A_CLK]
    set pin_side [clock_side $walls $pin_x $pin_y]
    set best {}
    foreach reach {250 500 1000} {
        foreach candidate $candidates {
            lassign $candidate net arrival x y side
            if {[clock_sides_cross $side $pin_side]} continue
            set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
            if {$distance > $reach} continue
            set miss [expr {abs($arrival - $target) + ($arrival > $target + 0.1 ? 10.0 : 0.0)}]
            if {![llength $best] || $miss < [lindex $best 1]} {
                set best [list $net $miss $arrival $distance]
            }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} {
        error "post_cts: no clock tree net near [$inst getName]"
    }
    lassign $best net miss arrival distance
    $pin connect $net
    set candidates [lsearch -all -inline -not -index 0 $candidates $net]
    puts [format "post_cts: [$inst getName] clocked from %s (%.3f ns at its driver, %.0f um away)" [$net getName] $arrival $distance]
}
estimate_parasitics -placement

# Size every clock buffer for its wire
# With no net across a pair the estimate follows the route, but a few
# leaf clusters of the tree builder span several hundred microns. A
# buffer whose loads see more than 0.12 ns of slew at the slow corner
# becomes a sg13g2_buf_16, which keeps them under the 0.15 ns limit of
# the typical corner with room for the router's detours.
set resized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_(1|2|4|8)$} [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    set output [get_pins [[$driver getInst] getName]/X]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > 0.12} {
        [$driver getInst] swapMaster [$db findMaster sg13g2_buf_16]
        incr resized
    }
}
puts "post_cts: $resized clock buffers made sg13g2_buf_16 for their wire"
estimate_parasitics -placement

# Balance the port registers against the mean arrival
# Sign-off allows 0.5 ns; the flow aims at 0.3 ns, which leaves 0.2 ns
# for the routed tree to part from the placement estimate.
clock_port_balance 0.3
estimate_parasitics -placement

# Bring the tail lookup registers to the mean clock arrival
# Their select comes from the scorer's entry registers, which sit behind
# two clock gates and arrive about 0.8 ns after the mean, while the tree
# hangs the tail gate 0.7 to 0.8 ns before it. That path read -0.52 ns
# after the tree in run r32, and the tail registers' own outputs had over
# 1 ns of setup to spare.
clock_gate_delay u_flash_index.u_tail_part_gate.u_gate* 0.0 0.1
estimate_parasitics -placement

# Check that no clock net crosses a visibility pair
set crossings [clock_crossings]
foreach crossing $crossings {
    lassign $crossing net driver far
    puts "post_cts: clock net [$net getName] from [[$driver getInst] getName] has $far sinks across a visibility pair"
}
puts "post_cts: [llength $crossings] clock nets cross a visibility pair"

# Reread the constraints against the built tree
# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)

# Repair setup and hold at both corners
# Hold repair covers the SRAM address, data and mask pins and the shift
# paths, since scan_en is left free here. Legalization moves some repair
# buffers by hundreds of microns where their nets cross an SRAM row, so a
# second, smaller round follows the first.
# The default search of 240 by 378 um finds no free site for a few cells
# in a crowded corner, so the search is widened. A failed legalization
# leaves its database behind for inspection.
# Slew and load are repaired first, for the halves of the nets that the
# wall buffers split.
estimate_parasitics -placement
repair_design_helper
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing_helper
    if {[catch {detailed_placement -max_displacement {600 600}} message]} {
        write_db $::env(RESULTS_DIR)/4_1_post_cts_error.odb
        error "post_cts: legalization failed in round $round: $message"
    }
}
remove_rebuffer_chains
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
