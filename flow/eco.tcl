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

# Open the incremental global route
# Every net that the steps below add or change must be known to it, or
# it is left unrouted.
global_route -start_incremental

# Take out rebuffer chains
# The setup repair at global route can string single-load rebuffers along
# a path that has slack without them: in run r34 it left 39 between
# u_flash_builder.decide_time[1] and flash_time[1], a direct wire with
# 5.8 ns of slack, and the path read -0.54 ns at global route. Each chain
# of four or more goes whole. The chain's loads move to the net that feeds
# it, and its cells and nets are deleted, rather than merged by
# remove_buffers, whose merged nets the incremental global route lost in
# run r29 (GRT-0703).
proc eco_remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set followed {}
    foreach inst [$block getInsts] {
        if {![::is_rebuffer $inst]} continue
        set next [::rebuffer_chain_next $inst]
        if {$next ne ""} {
            dict set followed [$next getName] 1
        }
    }
    set chains {}
    foreach inst [$block getInsts] {
        if {![::is_rebuffer $inst] || [dict exists $followed [$inst getName]]} continue
        set chain [list $inst]
        set next [::rebuffer_chain_next $inst]
        while {$next ne ""} {
            lappend chain $next
            set next [::rebuffer_chain_next $next]
        }
        if {[llength $chain] >= 4} {
            lappend chains $chain
        }
    }
    set lengths {}
    set loads_moved 0
    foreach chain $chains {
        set source [[[lindex $chain 0] findITerm A] getNet]
        set last [[[lindex $chain end] findITerm X] getNet]
        if {$source eq "NULL" || $last eq "NULL" || [llength [$last getBTerms]] > 0} {
            puts "eco: rebuffer chain at [[lindex $chain 0] getName] left in place"
            continue
        }
        set loads {}
        foreach iterm [$last getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set nets {}
        foreach inst $chain {
            lappend nets [[$inst findITerm X] getNet]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $source
            incr loads_moved
        }
        foreach inst $chain {
            odb::dbInst_destroy $inst
        }
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        lappend lengths [llength $chain]
    }
    puts "eco: [llength $lengths] rebuffer chains of four or more taken out ([join $lengths {, }]), $loads_moved loads moved to their source nets"
    return [llength $lengths]
}
source [file join [file dirname [info script]] repair_design.tcl]

# The deletions pass the parasitics estimator by, and its next incremental
# update stops on them (EST-0104 in run r34), so after a removal the
# parasitics are estimated again and the extracted wires read again. A
# source net keeps its extracted wire, without the moved loads, until the
# reroute below.
if {[eco_remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) inconnu_fm_$corner.spef]
    }
    eco_report "after the rebuffer chains were taken out"
}

# Buffer slow SRAM inputs at their pins
# A net that reaches an SRAM input from beyond the pair's end runs round
# the wall and along the 784 um pin edge. In run r20 such a net carried
# 350 fF at the slow corner, and the repair, which estimates its new
# wires straight across the SRAM, left up to 1.1 ns of slew against the
# pins' 0.595 ns limit. Each SRAM input slower than 0.4 ns gets a buf_4
# in the first row beyond the pin keep-out, in front of its pin, and the
# pin's antenna diode moves onto the short new net with it.
set keepout [ord::microns_to_dbu $::env(SRAM_PIN_KEEPOUT)]
set pin_buffers 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set pins_down [expr {[$sram getOrient] eq "R0"}]
    set edge_y [expr {$pins_down ? [$box yMin] : [$box yMax]}]
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= 0.4} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set loads [list $pin]
        foreach other [$net getITerms] {
            set diode [$other getInst]
            if {![string match sram_antenna_* [$diode getName]]} continue
            lassign [$diode getLocation] diode_x diode_y
            if {abs($diode_x - $x) < [ord::microns_to_dbu 10] && abs($diode_y - $edge_y) < $keepout + [ord::microns_to_dbu 10]} {
                lappend loads [get_pins [$diode getName]/A]
            }
        }
        set y [expr {$pins_down ? $edge_y - $keepout - [ord::microns_to_dbu 3.78] : $edge_y + $keepout}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_pin_buffer -net_name sram_pin_net
        incr pin_buffers
    }
}
puts "eco: $pin_buffers SRAM inputs buffered at their pins"

# Bring the antenna diodes of heavily loaded SRAM outputs beside their loads
# An SRAM output may drive 64 fF (its Liberty limit), antenna diodes
# counted. The diode that flow/sram_antenna.tcl puts on an SRAM output
# can be legalized far along the crowded pin edge: in run r39 the diode
# of A_DOUT[11] of flash-store bank 1 stood 190 um from the capture
# register, which is 58 um from the pin, and the pin drove 71.5 fF at the
# slow corner. A buffer in front of the pin made it worse
# (89 fF on A_DOUT[12]), since the net still ran to the far diode. Each
# SRAM output whose load at the slow corner exceeds 80% of the limit has
# its diode moved beside its nearest load, the gate that it protects, if
# it stands more than 20 um from it; the legalization below puts it on
# the nearest free site.
set output_limit 0.064
set diodes_moved 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        sta::with_output_to_variable text [list report_net -corner slow -digits 5 [$net getName]]
        if {![regexp {Total capacitance: ([0-9.]+(?:e-?[0-9]+)?)} $text -> load]} {
            error "eco: no total capacitance for [$net getName]"
        }
        if {$load <= 0.8 * $output_limit} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set nearest ""
        set diodes {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $sram} continue
            if {[string match sram_antenna_* [$inst getName]]} {
                lappend diodes $inst
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $inst $distance]
            }
        }
        if {$nearest eq ""} continue
        lassign [[lindex $nearest 0] getLocation] load_x load_y
        foreach diode $diodes {
            lassign [$diode getLocation] x y
            if {abs($x - $load_x) + abs($y - $load_y) <= [ord::microns_to_dbu 20]} continue
            $diode setLocation $load_x $load_y
            puts [format "eco: %s/%s drove %.1f fF, its diode %s moved from (%.0f, %.0f) um beside %s" \
                [$sram getName] [[$iterm getMTerm] getName] [expr {1e3 * $load}] [$diode getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [[lindex $nearest 0] getName]]
            incr diodes_moved
        }
    }
}
puts "eco: $diodes_moved antenna diodes of heavily loaded SRAM outputs moved beside their loads"

# Drive each slow output port buffer from a buffer at its register
# A port register several hundred microns from its pin drove the port
# buffer through 143 fF with 0.9 ns of slew in run r20, and the block's
# timing model, whose output arc is a table over the load only, then
# parted from flat timing by 30 ps on that port. The branch to the port
# buffer gets a buf_4 beside its driver wherever the port buffer's input
# is slower than 0.5 ns.
set port_branches 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set port_driver [[$bterm getNet] getFirstOutput]
    if {$port_driver eq "NULL"} continue
    set port_buffer [$port_driver getInst]
    set input [$port_buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set pin [get_pins [$port_buffer getName]/A]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.5} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_branch_buffer -net_name port_branch_net
    incr port_branches
}
puts "eco: $port_branches output port buffers driven from a buffer at their registers"

# Drive slow nets hard from beside their driver
# A small gate that drives a long detoured wire (a nand4_1 into 163 fF
# with 2.8 ns of slew in run r20) is repaired on a straight estimate of
# its wire, which the reroute does not follow. Where a driver output is
# slower than 1.5 ns at the slow corner (a nand3_1 at 1.8 ns cost an
# input path 0.05 ns in run r21), a buffer is made two sizes larger, and
# any other driver gets a buf_8 beside it that takes every load, so the
# wire as routed is driven hard.
set slow_nets {}
set upsized 0
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq "sg13g2_buf_16"} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= 1.5} continue
        if {[dict exists $larger [$master getName]]} {
            replace_cell [get_cells [$inst getName]] [dict get $larger [$master getName]]
            incr upsized
        } else {
            lappend slow_nets [list $pin {*}[$inst getLocation]]
        }
    }
}
foreach slow $slow_nets {
    lassign $slow pin x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slow_net_buffer -net_name slow_net_feed
}
puts "eco: [llength $slow_nets] slow nets driven from a buffer beside their driver, $upsized slow buffers made larger"

# Split long slow wires
# A wire can be slow where its driver is not: in run r38 a buf_8 drove a
# 0.77 pF route to five loads 950 um away (on a straight line), whose
# inputs saw 2.72 ns of slew against the 2.51 ns limit while the
# driver's output saw 0.14 ns. The repair below estimates the straight
# wire, finds it within the limit and leaves it. Each such net of 200 um
# or more between its pins whose slowest load is over 1.5 ns at the slow
# corner gets a buf_8 halfway between its driver and the loads' centre,
# which takes every load; each half then has about a quarter of the
# slew.
set split_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads $iterm
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] == 0} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set span [expr {max($driver_x, [tcl::mathfunc::max {*}$xs]) - min($driver_x, [tcl::mathfunc::min {*}$xs]) +
        max($driver_y, [tcl::mathfunc::max {*}$ys]) - min($driver_y, [tcl::mathfunc::min {*}$ys])}]
    if {$span < [ord::microns_to_dbu 200]} continue
    set slowest 0
    set load_pins {}
    foreach iterm $loads {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend load_pins $pin
        set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slowest <= 1.5} continue
    set x [expr {round(($driver_x + ([tcl::mathop::+ {*}$xs] / double([llength $xs]))) / 2)}]
    set y [expr {round(($driver_y + ([tcl::mathop::+ {*}$ys] / double([llength $ys]))) / 2)}]
    lappend split_nets [list [$net getName] $load_pins $x $y $slowest]
}
foreach split $split_nets {
    lassign $split name load_pins x y slowest
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name long_wire_buffer -net_name long_wire_net
    puts [format "eco: %s, slowest load %.2f ns, split by a buffer at (%.0f, %.0f) um" \
        $name $slowest [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "eco: [llength $split_nets] long slow wires split halfway"

# Drive clock pins over the slew limit from a clone of their driver
# The global router can take a leaf net of the tree far round a
# visibility pair where the channel at the pair's end is full: in run r34
# the leaf of the four free-running registers of clock_entry_open2 ran
# 2.73 mm from its buf_8 at (1924, 915) um, west over banks 1 and 3 to
# x 1051 um and back, to reach a register 210 um south, and that
# register's clock pin saw 1.21 ns of slew at the slow corner (0.99 ns at
# typical at sign-off, against 150 ps). The net one level up passed 20 um
# from the register. Each clock pin over the limit, worst first, leaves
# its net for a new net driven by a clone of its driver placed beside it
# and fed from the driver's own inputs, so that the new wire is a short
# branch of the net above. The pin's arrival becomes that of its driver's
# other loads without the detour: 2.92 ns in place of 3.65 ns in run r34,
# against a mean of 2.85 ns. A pin that is its driver's only load, or
# whose net has already lost a load here and that lies within 200 um of
# its driver, is left to the reroute of its net, which is then shorter;
# the next round's extraction judges it. A pin farther out is cloned
# anyway: in run r38 two bus registers 520 um from their driver kept
# 0.33 and 0.21 ns of slew after the reroute.
proc eco_clock_sink_clones {limit} {
    set block [ord::get_db_block]
    set clones 0
    set judged {}
    set changed_nets {}
    while {1} {
        set worst ""
        set worst_slew $limit
        foreach pin [all_registers -clock_pins] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst_slew && ![dict exists $judged [get_full_name $pin]]} {
                set worst $pin
                set worst_slew $slew
            }
        }
        if {$worst eq ""} break
        set name [get_full_name $worst]
        dict set judged $name 1
        set iterm [sta::sta_to_db_pin $worst]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        set far 0
        if {$driver ne "NULL"} {
            lassign [[$iterm getInst] getLocation] x y
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set far [expr {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 200]}]
        }
        if {$driver eq "NULL" || ([dict exists $changed_nets [$net getName]] && !$far) || [llength [$net getITerms]] < 3} {
            puts [format "eco: clock pin %s at %.3f ns slew left to the reroute of %s" $name $worst_slew [$net getName]]
            continue
        }
        set source [$driver getInst]
        # Names stay unique over rounds: round 2 of run r38 stopped on a
        # clone name that round 1 had taken
        set index 0
        while {[$block findInst clock_sink_clone_$index] ne "NULL" || [$block findNet clock_sink_net_$index] ne "NULL"} {
            incr index
        }
        set clone_name clock_sink_clone_$index
        set clone [odb::dbInst_create $block [$source getMaster] $clone_name]
        set clone_net [odb::dbNet_create $block clock_sink_net_$index]
        $clone_net setSigType CLOCK
        foreach input [$source getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
        dict set changed_nets [$net getName] 1
        $iterm disconnect
        $iterm connect $clone_net
        [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
        $clone setLocation {*}[[$iterm getInst] getLocation]
        $clone setPlacementStatus PLACED
        # The net above gains a branch to the clone: in run r38 a branch of
        # 490 um put 0.44 pF on a buf_8 and slowed both leaves under it by
        # 0.5 ns, so a smaller buffer that drives it is made a buf_16
        foreach input [$clone getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set upper [[$input getNet] getFirstOutput]
            if {$upper eq "NULL"} continue
            set upper_inst [$upper getInst]
            if {[lsearch {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [[$upper_inst getMaster] getName]] >= 0} {
                replace_cell [get_cells [$upper_inst getName]] sg13g2_buf_16
                puts "eco: [$upper_inst getName], which drives the clone's input, made sg13g2_buf_16"
            }
        }
        puts [format "eco: clock pin %s at %.3f ns slew moved from %s (%s) to clone %s" \
            $name $worst_slew [$source getName] [[$source getMaster] getName] $clone_name]
        incr clones
    }
    return $clones
}
puts "eco: [eco_clock_sink_clones $::env(ECO_CLOCK_SLEW)] clock pins over $::env(ECO_CLOCK_SLEW) ns of slew driven from a clone of their driver"

# Mend the port registers' clock arrival
# Sign-off allows 0.5 ns from the mean; 0.4 ns leaves room for the
# reroute of the clock nets that this touches.
source [file join [file dirname [info script]] clock_delay.tcl]
clock_port_mend 0.4

# Delay the clock of registers that miss setup by their clock skew
source [file join [file dirname [info script]] eco_clock.tcl]
# A hold floor of -0.15 ns leaves the rest to the hold repair below,
# which puts its buffers at the register's own inputs (six in run r38).
clock_setup_mend 0.1 -0.15

# Keep the repair off the fanout of antenna diodes
# The router's antenna repair hangs diodes on nets, and the Liberty
# fanout limit of 8 counts them. Sign-off's does not (antenna diodes
# aside), and repair_design split 35 such nets in run r38 with buffers
# beside their drivers on estimated wires. A net over 8 loads only with
# its diodes is left out of repair_design; a net over 8 without them
# stops the round.
proc eco_input_loads {net} {
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr diodes
        }
    }
    return [list $loads $diodes]
}
set diode_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    lassign [eco_input_loads $net] loads diodes
    if {$loads - $diodes > 8} {
        error "eco: [$net getName] drives [expr {$loads - $diodes}] loads besides antenna diodes"
    }
    if {$loads > 8} {
        lappend diode_nets [get_nets [$net getName]]
    }
}
puts "eco: [llength $diode_nets] nets over 8 loads only with their antenna diodes left out of repair_design"
if {[llength $diode_nets] > 0} {
    set_dont_touch $diode_nets
}

# Repair slew, load, setup and hold
# Fill cells are not placed yet, so the repair finds free sites among the
# logic. The repair leaves the clock nets alone. The reroute of the changed
# nets took 0.05, 0.07 and 0.10 ns from the repaired setup slack in runs
# r20 to r22, so setup is repaired with 0.1 ns of margin. Buffers are not
# removed: after a removal the incremental global route lost the segment
# to a merged net's pin and stopped the round (run r29, GRT-0703). Setup
# is repaired by sizing and pin swaps only: in run r38 the buffers that
# the setup repair strung on estimated wires routed 1.5 ns slower than
# estimated (-0.25 ns repaired, -1.72 ns extracted). Hold buffers stand
# at the register inputs, on short wires.
repair_design -verbose
if {[llength $diode_nets] > 0} {
    unset_dont_touch $diode_nets
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -verbose
eco_report "repaired, wires of changed nets estimated"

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
