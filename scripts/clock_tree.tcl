# Clock tree report

set failures 0

proc miss {message} {
    puts "  FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "  ok    $message"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc run_report {} {
    foreach name {TREE_DB FLOW_HOME PDK_ROOT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "set $name"
        }
    }
    set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "slow"}]
    set sdc [expr {[info exists ::env(TREE_SDC)] ? $::env(TREE_SDC) : "constraints/inconnu_fm.sdc"}]
    set fanout_limit 8

    # Read the corner's libraries and the database
    set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
    if {![dict exists $corners $corner]} {
        error "unknown corner '$corner'"
    }
    lassign [dict get $corners $corner] cell_corner sram_corner
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
    foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_corner}.lib
    }
    puts "clock_tree: reading $::env(TREE_DB)"
    read_db $::env(TREE_DB)
    set block [ord::get_db_block]

    # Trace the tree from the clock port
    # Buffers, delay cells, inverters and clock gates pass the clock on; a register or
    # SRAM clock pin ends a branch, and anything else is a stray load.
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no clk port or no net on it"
    }
    puts "clock_tree: tracing from port clk"
    set depth [dict create [[$port getNet] getId] 0]
    set queue [list [$port getNet]]
    set counts {buffer 0 delay 0 inverter 0 gate 0}
    set masters {}
    set registers {}
    set srams {}
    set strays {}
    set wide {}
    set widest 0
    set deepest 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set level [dict get $depth [$net getId]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            # Antenna diodes at the SRAM clock pins are neither loads nor sinks
            if {[string match sg13g2_antennanp* [[$inst getMaster] getName]]} continue
            incr loads
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set name [$inst getName]/$pin
            if {[$master isBlock]} {
                lappend srams [list $name [expr {$level}]]
                continue
            }
            switch -glob -- [$master getName] {
                sg13g2_buf_* { set kind buffer; set output X }
                sg13g2_dlygate* { set kind delay; set output X }
                sg13g2_inv_* { set kind inverter; set output Y }
                sg13g2_*lgcp_* {
                    if {$pin ne "CLK"} { lappend strays $name; continue }
                    set kind gate
                    set output GCLK
                }
                sg13g2_*df* - sg13g2_dll* - sg13g2_dlh* {
                    if {$pin eq "CLK" || $pin eq "GATE" || $pin eq "GATE_N"} {
                        lappend registers [list $name $level]
                        set deepest [expr {max($deepest, $level)}]
                    } else {
                        lappend strays $name
                    }
                    continue
                }
                default { lappend strays $name; continue }
            }
            dict incr counts $kind
            dict incr masters [$master getName]
            set next [[$inst findITerm $output] getNet]
            if {$next eq "NULL" || [dict exists $depth [$next getId]]} continue
            dict set depth [$next getId] [expr {$level + 1}]
            lappend queue $next
        }
        set widest [expr {max($widest, $loads)}]
        if {$loads > $fanout_limit} {
            lappend wide "[$net getName] ($loads)"
        }
    }
    puts [format "clock_tree: %d buffers, %d delay cells, %d inverters, %d clock gates, %d clock nets" \
        [dict get $counts buffer] [dict get $counts delay] [dict get $counts inverter] [dict get $counts gate] [dict size $depth]]
    set area 0.0
    set line "clock_tree: cells on the tree by master:"
    foreach name [lsort [dict keys $masters]] {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + [dict get $masters $name] * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        append line " $name [dict get $masters $name]"
    }
    puts [format "%s, %.0f um2" $line $area]

    # Compare the traced sinks with every register in the design
    set flop_count 0
    set sram_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr sram_count
        } elseif {[string match sg13g2_*df* [$master getName]]} {
            incr flop_count
        }
    }
    if {[dict get $counts buffer] == 0} {
        miss "no clock buffer on the tree: the tree is not built"
    }
    if {[llength $registers] == $flop_count && [llength $srams] == $sram_count} {
        pass "every flip-flop ($flop_count) and SRAM ($sram_count) is reached from clk"
    } else {
        miss "[llength $registers] of $flop_count flip-flops and [llength $srams] of $sram_count SRAMs are reached from clk"
    }
    if {[llength $strays]} {
        miss "[llength $strays] clock loads that are neither sinks nor tree cells, the first: [lindex $strays 0]"
    }
    if {[llength $wide]} {
        miss "[llength $wide] clock nets over the fanout limit of $fanout_limit, the first: [lindex $wide 0]"
    } else {
        pass "widest clock net drives $widest pins (limit $fanout_limit)"
    }

    # Look for clock nets that cross a visibility pair
    source [file join [file dirname [info script]] .. flow clock_sides.tcl]
    set crossings [clock_crossings]
    if {[llength $crossings]} {
        lassign [lindex $crossings 0] net driver far
        miss "[llength $crossings] clock nets cross a visibility pair, the first: [$net getName] ($far sinks)"
    } else {
        pass "no clock net crosses a visibility pair"
    }

    # Time the tree
    # Wires are estimated from placement unless a SPEF is given.
    puts "clock_tree: timing at the $corner corner"
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $sdc
    if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
        read_spef $::env(TREE_SPEF)
    } else {
        estimate_parasitics -placement
    }
    set late {}
    set early {}
    set untimed {}
    foreach sink $registers {
        set pin [get_pins [lindex $sink 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
            lappend untimed [lindex $sink 0]
            continue
        }
        lappend late [list [lindex $sink 0] $arrival [lindex $sink 1]]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $untimed]} {
        miss "[llength $untimed] register clock pins without a clock arrival, the first: [lindex $untimed 0]"
    }
    if {[llength $late] == 0} {
        error "no register clock pin has a clock arrival"
    }
    set late [lsort -real -index 1 $late]
    set values [lmap item $late {lindex $item 1}]
    set latest [lindex $late end]
    set earliest [lindex $late 0]
    set register_mean [mean $values]
    set levels [lmap item $late {lindex $item 2}]
    puts [format "clock_tree: registers %d, late latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        [llength $late] [lindex $earliest 1] [lindex $latest 1] $register_mean \
        [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
    puts [format "clock_tree: early latency %.3f to %.3f ns, cells from the port %d to %d" \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    puts "clock_tree: earliest [lindex $earliest 0], latest [lindex $latest 0]"

    # Spread within each tenth of the registers
    set count [llength $values]
    set line "clock_tree: late latency by decile (ns):"
    for {set k 0} {$k <= 10} {incr k} {
        append line [format " %.2f" [lindex $values [expr {min($count - 1, $k * $count / 10)}]]]
    }
    puts $line

    # Find the worst clock pin slew
    set slews {}
    foreach sink [concat $registers $srams] {
        set pin [get_pins [lindex $sink 0]]
        lappend slews [list [lindex $sink 0] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set over 0
    foreach item $slews {
        if {[lindex $item 1] > 0.150} {
            incr over
        }
    }
    puts [format "clock_tree: worst clock pin slew %.3f ns at %s, %d pins over 0.150 ns" \
        [lindex $slews 0 1] [lindex $slews 0 0] $over]

    # SRAM clocks against the register mean
    # Each SRAM gets its lead, the worst hold slack at its inputs and the
    # worst setup and hold slack of the paths that its read data starts.
    foreach sink [lsort -index 0 $srams] {
        set pin [get_pins [lindex $sink 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
            miss "[lindex $sink 0] has no clock arrival"
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set slacks {}
        foreach {kind options} [list input_hold [list -path_delay min -to $inputs] \
            read_setup [list -path_delay max -from $cell] read_hold [list -path_delay min -from $cell]] {
            set paths [find_timing_paths {*}$options -group_path_count 1]
            if {[llength $paths] == 0} {
                miss "[lindex $sink 0]: no $kind path"
                lappend slacks NA
                continue
            }
            lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts [format "clock_tree: %-40s latency %.3f ns, %+.3f ns from the register mean, %d cells, slack input hold %s, read setup %s, read hold %s ns" \
            [lindex $sink 0] $arrival [expr {$arrival - $register_mean}] [lindex $sink 1] {*}$slacks]
    }

    # Report the corner's worst slacks
    # The timer returns seconds
    puts [format "clock_tree: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

if {[catch run_report message]} {
    puts "clock_tree: FAIL, could not read the tree: $message"
    exit 1
}
if {$failures} {
    puts "clock_tree: FAIL, $failures checks missed"
    exit 1
}
puts "clock_tree: PASS"
exit 0
