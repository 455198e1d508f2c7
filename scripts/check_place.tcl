# Placed design check

set failures 0

proc miss {message} {
    puts "  FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "  ok    $message"
}

proc run_check {} {
    # Read the libraries, the database and the mode's constraints
    foreach name {CHECK_DB CHECK_SDC SIGNOFF_MODE FLOW_HOME PDK_ROOT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "set $name"
        }
    }
    set mode $::env(SIGNOFF_MODE)
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    }
    puts "check_place: reading $::env(CHECK_DB)"
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]

    # Constraints: every command matches something
    puts "check_place: constraints in mode $mode"
    utl::redirectStringBegin
    set read_failed [catch {read_sdc $::env(CHECK_SDC)} read_message]
    set log [utl::redirectStringEnd]
    if {$read_failed} {
        miss "$::env(CHECK_SDC) stops: $read_message"
    }
    set complaints [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $log]
    if {[llength $complaints]} {
        miss "$::env(CHECK_SDC) gives [llength $complaints] warnings, the first: [lindex $complaints 0]"
    } else {
        pass "$::env(CHECK_SDC) reads without a warning"
    }

    # Constraints: every endpoint is timed
    utl::redirectStringBegin
    check_setup -verbose
    set log [string trim [utl::redirectStringEnd]]
    if {$log ne ""} {
        set lines [split $log "\n"]
        miss "check_setup reports [llength $lines] lines, the first: [lindex $lines 0]"
        foreach line [lrange $lines 0 9] { puts "        $line" }
    } else {
        pass "check_setup finds no unconstrained endpoint, missing delay, clock or loop"
    }

    # Constraints: every output has a setup and a hold check
    # check_setup counts only register endpoints, so the ports are read here.
    set open_outputs {}
    foreach port [all_outputs] {
        if {[get_property $port slack_max] eq "INF" || [get_property $port slack_min] eq "INF"} {
            lappend open_outputs [get_full_name $port]
        }
    }
    if {[llength $open_outputs]} {
        miss "outputs without a timed path ([llength $open_outputs]): [lrange $open_outputs 0 4]"
    } else {
        pass "[llength [all_outputs]] outputs timed for setup and hold"
    }

    # Macros: placed, fixed, on the grid, inside the core and apart
    puts "check_place: macros and supplies"
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        set location [$inst getLocation]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "[$inst getName] is not fixed ([$inst getPlacementStatus])"
        } elseif {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
            miss "[$inst getName] is off the manufacturing grid"
        } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                  || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            miss "[$inst getName] leaves the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                miss "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $macros] == 8} {
        pass "8 SRAMs placed, fixed, on the grid, inside the core and apart"
    } else {
        miss "[llength $macros] macros instead of 8"
    }

    # Supplies: every supply pin on its net, and the grid reaching the SRAMs
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 5} { puts "        [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
                incr open
            }
        }
    }
    if {$open} {
        miss "$open supply pins unconnected"
    } else {
        pass "every supply pin is on its net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            miss "$net grid: $message"
        } else {
            pass "$net grid reaches its pins and every SRAM"
        }
    }
}

if {[catch run_check message]} {
    puts "check_place: FAIL, could not complete: $message"
    exit 1
}
if {$failures} {
    puts "check_place: FAIL, $failures checks missed"
    exit 1
}
puts "check_place: PASS"
exit 0
