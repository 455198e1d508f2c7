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

# The registers on port paths
# Sign-off holds the clock arrival of every register that an input port
# reaches through logic, or that reaches an output port, within 0.5 ns of
# the mean arrival of all registers. That includes the first and last
# flop of each scan chain, whose scan-in path stays timed in both modes
# (four chain heads were 0.57 ns early in run r20). The test mode, scan
# enable and reset ports are left out, and so are the scan enable pins,
# since both modes hold them constant.
proc clock_port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    set skipped {clk rst_n test_mode scan_en}
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in $skipped || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                if {[[$iterm getMTerm] getName] ni {SCE CLK} && ![string match *lgcp* [$master getName]]} {
                    dict set registers [$inst getName] $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend nets [$bterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
            if {![string match *lgcp* [[$inst getMaster] getName]]} {
                dict set registers [$inst getName] $inst
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return $registers
}

# Put delay cells in front of a clock input until the earliest of the
# register clock pins BELOW arrives no more than WINDOW before MEAN, none
# of them beyond WINDOW after it; returns the number of cells added.
proc clock_port_delay {key below mean window} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
    set source [$key getNet]
    lassign [[$key getInst] getLocation] x y
    set first $key
    set added 0
    while {1} {
        set times [lmap pin $below {get_property $pin arrival_max_rise}]
        if {[tcl::mathfunc::min {*}$times] >= $mean - $window} break
        set fitted 0
        foreach cell $cells {
            set index $::clock_port_delay_index
            set inst [odb::dbInst_create $block [$db findMaster $cell] clock_port_delay_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block clock_port_delay_net_$index]
            $net setSigType CLOCK
            $first disconnect
            $first connect $net
            [$inst findITerm X] connect $net
            [$inst findITerm A] connect $source
            estimate_parasitics -placement
            set times [lmap pin $below {get_property $pin arrival_max_rise}]
            if {[tcl::mathfunc::max {*}$times] <= $mean + $window &&
                [tcl::mathfunc::min {*}$times] <= $mean - $window + 0.1} {
                set first [$inst findITerm A]
                incr ::clock_port_delay_index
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
    estimate_parasitics -placement
    return $added
}

# Bring the early port registers towards the mean clock arrival
# Port registers near the clock port's entries, such as the flash
# builder's hit registers on their own short gated trees, arrive up to
# 0.68 ns before the mean at the slow corner (run r19). Each early port
# register's nearest clock gate above it, or its leaf buffer where no gate
# is, gets delay cells in front of its clock input (clock_port_delay).
# Where that cannot lift the early ones without pushing another port
# register under the same input too late, each early register left gets
# delay cells at its own clock pin. The repair that follows sees the new
# clock. Port registers that arrive late are only reported.
proc clock_port_balance {window} {
    set ::clock_port_delay_index 0
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set registers [clock_port_registers]

    # Find the clock input that carries each early port register
    set keys {}
    set early 0
    dict for {name inst} $registers {
        if {[get_property [get_pins $name/CLK] arrival_max_rise] >= $mean - $window} continue
        incr early
        set pin [$inst findITerm CLK]
        set key ""
        for {set depth 0} {$depth < 30} {incr depth} {
            set driver [[$pin getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set above [$driver getInst]
            if {[string match *lgcp* [[$above getMaster] getName]]} {
                set key [$above findITerm CLK]
                break
            }
            if {$key eq ""} {
                set key [$above findITerm A]
            }
            if {[string match clock_entry_* [$above getName]] || [$above findITerm A] eq "NULL"} break
            set pin [$above findITerm A]
        }
        if {$key ne ""} {
            dict lappend keys $key $inst
        }
    }

    # Delay each key's clock input
    set added 0
    dict for {key early_regs} $keys {
        set key_inst [$key getInst]
        set below {}
        dict for {name inst} $registers {
            set pin [$inst findITerm CLK]
            for {set depth 0} {$depth < 30} {incr depth} {
                set driver [[$pin getNet] getFirstOutput]
                if {$driver eq "NULL"} break
                if {[$driver getInst] eq $key_inst} {
                    lappend below [get_pins $name/CLK]
                    break
                }
                set pin [[$driver getInst] findITerm A]
                if {$pin eq "NULL"} {
                    set pin [[$driver getInst] findITerm CLK]
                }
                if {$pin eq "NULL" || [string match clock_entry_* [[$driver getInst] getName]]} break
            }
        }
        if {[llength $below] == 0} continue
        set cells [clock_port_delay $key $below $mean $window]
        incr added $cells
        set earliest [tcl::mathfunc::min {*}[lmap pin $below {get_property $pin arrival_max_rise}]]
        puts [format "clock_port_balance: %s (%d port registers, %d early) %d delay cells, earliest now %.3f ns from the mean" \
            [$key_inst getName]/[[$key getMTerm] getName] [llength $below] [llength $early_regs] $cells [expr {$earliest - $mean}]]
    }

    # Delay each early register left at its own clock pin
    set single 0
    dict for {name inst} $registers {
        set pin [get_pins $name/CLK]
        if {[get_property $pin arrival_max_rise] >= $mean - $window} continue
        set cells [clock_port_delay [$inst findITerm CLK] [list $pin] $mean $window]
        incr added $cells
        incr single
        puts [format "clock_port_balance: %s %d delay cells at its clock pin, now %.3f ns from the mean" \
            $name $cells [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }

    # Report the spread left
    set times {}
    dict for {name inst} $registers {
        lappend times [get_property [get_pins $name/CLK] arrival_max_rise]
    }
    puts [format "clock_port_balance: mean %.3f ns, %d port registers, %d early by more than %.2f ns before, %d delay cells added (%d registers alone), now %.3f to %+.3f ns from the mean" \
        $mean [dict size $registers] $early $window $added $single \
        [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

# Mend the port registers on the routed database
# The routed tree and the reroute move some port registers by up to
# 0.25 ns against the placement estimate that clock_port_balance used.
# With the extracted wires read, an early port register gets a buffer or
# delay cell at its own clock pin, the smallest that brings it within
# WINDOW of the mean, and a late one moves from its leaf net to the net
# above, which still lies below its clock gate, if that net's driver is
# within 150 um of it. A longer branch is slower than the leaf: in run
# r38 two bus registers moved to a driver 520 um away and their clock
# slew rose to 0.33 ns at the slow corner.
proc clock_port_mend {window} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set ladder {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set delayed 0
    set sped 0
    set left 0
    dict for {name inst} [clock_port_registers] {
        set pin [get_pins $name/CLK]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $mean - $window} {
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_port_mend -net_name clock_port_mend_net]
            set buffer_name [get_full_name $buffer]
            foreach cell [lrange $ladder 1 end] {
                if {[get_property $pin arrival_max_rise] >= $mean - $window / 2} break
                set previous [get_property [get_cells $buffer_name] ref_name]
                replace_cell [get_cells $buffer_name] $cell
                if {[get_property $pin arrival_max_rise] > $mean + $window} {
                    replace_cell [get_cells $buffer_name] $previous
                    break
                }
            }
            incr delayed
        } elseif {$arrival > $mean + $window} {
            set net [[$inst findITerm CLK] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} continue
            lassign [$inst getLocation] x y
            lassign [[[$upper getFirstOutput] getInst] getLocation] upper_x upper_y
            if {abs($x - $upper_x) + abs($y - $upper_y) > [ord::microns_to_dbu 150]} {
                puts [format "clock_port_mend: %s left late, the net above is driven %.0f um away" \
                    $name [ord::dbu_to_microns [expr {abs($x - $upper_x) + abs($y - $upper_y)}]]]
                incr left
                continue
            }
            if {[llength [lsearch -all -inline -not [lmap iterm [$upper getITerms] {$iterm isInputSignal}] 0]] >= 8} continue
            disconnect_pin [get_nets [$net getName]] $pin
            connect_pin [get_nets [$upper getName]] $pin
            incr sped
        } else {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival - $mean) > $window} {
            incr left
        }
        puts [format "clock_port_mend: %s now %+.3f ns from the mean" $name [expr {$arrival - $mean}]]
    }
    puts [format "clock_port_mend: mean %.3f ns, %d early port registers delayed, %d late ones sped up, %d still beyond %.2f ns" \
        $mean $delayed $sped $left $window]
}

# Move the registers below a clock gate to a later clock
# Every gate whose instance name matches PATTERN gets delay cells in front
# of its clock input until the earliest register below it arrives within
# WINDOW of the register mean plus OFFSET, none of them beyond it.
proc clock_gate_delay {pattern offset window} {
    set block [ord::get_db_block]
    if {![info exists ::clock_port_delay_index]} {
        set ::clock_port_delay_index 0
    }
    while {[$block findInst clock_port_delay_$::clock_port_delay_index] ne "NULL"} {
        incr ::clock_port_delay_index
    }
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$mean + $offset}]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![string match *lgcp* [[$inst getMaster] getName]]} continue
        incr gates

        # Collect the registers below the gate
        set below {}
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match sg13g2_*df* $master]} {
                    lappend below [get_pins [$load getName]/CLK]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend nets [[$load findITerm X] getNet]
                }
            }
        }
        if {[llength $below] == 0} {
            error "clock_gate_delay: no register below [$inst getName]"
        }

        set before [tcl::mathfunc::min {*}[lmap pin $below {get_property $pin arrival_max_rise}]]
        set cells [clock_port_delay [$inst findITerm CLK] $below $target $window]
        set after [tcl::mathfunc::min {*}[lmap pin $below {get_property $pin arrival_max_rise}]]
        puts [format "clock_gate_delay: %s (%d registers) %d delay cells, earliest from %+.3f to %+.3f ns against the mean" \
            [$inst getName] [llength $below] $cells [expr {$before - $mean}] [expr {$after - $mean}]]
    }
    if {$gates == 0} {
        error "clock_gate_delay: no clock gate matches $pattern"
    }
}
