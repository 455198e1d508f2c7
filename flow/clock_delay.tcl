# Clock delay chains

# The tree builder balances shallow branches with chains of buf_8 above
# the clock gates, and these switch every cycle even at idle. Each chain
# keeps its last stage, a buf_2 where it drives one or two pins within
# 50 um, and is refilled with delay cells to the same slow-corner
# arrival. The delay cells stand beside the last stage, so that the
# chain's source drives the wire.

proc clock_delay_chains {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
    set tolerance 0.02

    # Link each delay buffer to the one it alone drives
    set next {}
    set has_previous {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set previous [$driver getInst]
        if {$loads == 1 && [string match delaybuf_* [$previous getName]]} {
            dict set next [$previous getName] $inst
            dict set has_previous [$inst getName] 1
        }
    }

    # Collect the chains from their heads
    set chains {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match delaybuf_* $name] || [dict exists $has_previous $name]} continue
        set chain [list $inst]
        while {[dict exists $next [[lindex $chain end] getName]]} {
            lappend chain [dict get $next [[lindex $chain end] getName]]
        }
        if {[llength $chain] >= 2} {
            lappend chains $chain
        }
    }

    set removed 0
    set downsized 0
    set added 0
    set worst 0.0
    set index 0
    foreach chain $chains {
        set tail [lindex $chain end]
        set tail_pin [get_pins [$tail getName]/X]
        set target [get_property $tail_pin arrival_max_rise]
        set source [[[lindex $chain 0] findITerm A] getNet]

        # Drive the last stage from the chain's source
        [$tail findITerm A] disconnect
        foreach inst [lrange $chain 0 end-1] {
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
        [$tail findITerm A] connect $source
        lassign [$tail getLocation] x y
        set load_box [[[$tail findITerm X] getNet] getTermBBox]
        if {[llength [get_pins -of_objects [get_nets -of_objects $tail_pin] -filter "direction == input"]] <= 2 &&
            [$load_box dx] + [$load_box dy] <= [ord::microns_to_dbu 50]} {
            $tail swapMaster [$db findMaster sg13g2_buf_2]
            incr downsized
        }
        estimate_parasitics -placement

        # Add delay cells while the arrival stays in tolerance
        set first [$tail findITerm A]
        while {1} {
            set arrival [get_property $tail_pin arrival_max_rise]
            set fitted 0
            foreach cell $cells {
                set inst [odb::dbInst_create $block [$db findMaster $cell] clock_delay_$index]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set net [odb::dbNet_create $block clock_delay_net_$index]
                $net setSigType CLOCK
                $first disconnect
                $first connect $net
                [$inst findITerm X] connect $net
                [$inst findITerm A] connect $source
                if {[get_property $tail_pin arrival_max_rise] <= $target + $tolerance} {
                    set first [$inst findITerm A]
                    incr index
                    incr added
                    set fitted 1
                    break
                }
                [$inst findITerm A] disconnect
                [$inst findITerm X] disconnect
                $first disconnect
                $first connect $source
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
            if {!$fitted} break
        }
        set miss [expr {[get_property $tail_pin arrival_max_rise] - $target}]
        if {abs($miss) > abs($worst)} {
            set worst $miss
        }
    }
    puts [format "clock_delay: %d chains, %d delay buffers replaced by %d delay cells, %d last stages made buf_2, worst arrival change %.3f ns" \
        [llength $chains] $removed $added $downsized $worst]
}
