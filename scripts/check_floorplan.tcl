# Floorplan and scan check

set failures 0

proc pass {message} {
    puts "  ok    $message"
}

proc miss {message} {
    puts "  FAIL  $message"
    incr ::failures
}

proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        miss $message
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc run_check {} {
    # Read the database and the flow settings
    foreach name {CHECK_DB CHECK_CONFIG} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "set $name to a readable file"
        }
    }
    puts "check_floorplan: reading $::env(CHECK_DB)"
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    set settings {}
    set config [open $::env(CHECK_CONFIG)]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO SRAM_PIN_KEEPOUT} {
        if {![dict exists $settings $name]} {
            error "$::env(CHECK_CONFIG) does not set $name"
        }
    }
    lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
    set pin_keepout [dict get $settings SRAM_PIN_KEEPOUT]
    expect {$halo_x >= 10 && $halo_y >= 10 && $pin_keepout >= 40} \
        "SRAM halos $halo_x um (short edges) and $halo_y um (long edges), $pin_keepout um before the pins"

    # Die shape
    puts "check_floorplan: die and utilization"
    lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    set aspect [expr {$die_width / $die_height}]
    expect {abs($aspect / 1.6 - 1.0) <= 0.01} [format "die %.2f x %.2f um, aspect %.4f (1.6 within 1%%)" \
        $die_width $die_height $aspect]
    expect {$die_width > $die_height} "long edges north and south"

    # Utilization from the sizing that the floorplan recorded
    foreach name {fm_cell_area_um2 fm_macro_area_um2 fm_core_area_um2 fm_target_utilization} {
        set property [odb::dbDoubleProperty_find $block $name]
        if {$property eq "NULL"} {
            error "the database has no property $name from the die sizing"
        }
        set recorded($name) [$property getValue]
    }
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set starting [expr {($recorded(fm_cell_area_um2) + $recorded(fm_macro_area_um2)) / $core_area}]
    expect {abs($core_area / $recorded(fm_core_area_um2) - 1.0) < 0.001} \
        [format "core area %.0f um2 as recorded at the floorplan" $core_area]
    expect {abs($starting - 0.52) <= 0.01} [format "starting utilization %.2f%% (52%% within 1 point)" \
        [expr {100.0 * $starting}]]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    expect {abs($macro_area - $recorded(fm_macro_area_um2)) < 1.0} \
        [format "SRAM area %.0f um2 as sized" $macro_area]
    pass [format "placed utilization %.2f%% (cells %.0f um2 with scan, ties and port buffers)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area]

    # SRAM banks
    puts "check_floorplan: SRAM banks"
    set kinds {
        flash RM_IHPSG13_1P_64x64_c2_bm_bist {u_flash_store[./]u_bank_([0-3])[./]}
        vis RM_IHPSG13_1P_256x64_c2_bm_bist {u_vis_table[./]u_bank_([0-3])[./]}
    }
    set banks {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        foreach {kind master pattern} $kinds {
            if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
                dict set banks $kind$index $inst
            }
        }
    }
    expect {[llength $macros] == 8 && [dict size $banks] == 8} \
        "four flash and four visibility banks ([llength $macros] macros, banks [lsort [dict keys $banks]])"
    if {[dict size $banks] != 8} {
        error "cannot check the floorplan without all eight banks"
    }

    # Orientation and pin edge of each bank
    set plan {
        flash0 west north R0 down
        flash1 east north R0 down
        vis0 west upper MX up
        vis1 east upper MX up
        vis2 west lower R0 down
        vis3 east lower R0 down
        flash2 west south MX up
        flash3 east south MX up
    }
    set grid [$tech getManufacturingGrid]
    foreach {bank column row orientation facing} $plan {
        set inst [dict get $banks $bank]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set pin_low $y1
        set pin_high $y0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
            set pin_low [expr {min($pin_low, $py0)}]
            set pin_high [expr {max($pin_high, $py1)}]
        }
        set measured [expr {$pin_high <= $y0 + 1.0 ? "down" : ($pin_low >= $y1 - 1.0 ? "up" : "mixed")}]
        expect {[$inst getOrient] eq $orientation && $measured eq $facing} \
            "$bank [$inst getName]: [$inst getOrient], pins $measured (plan $orientation, pins $facing)"
        set location [$inst getLocation]
        expect {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0} \
            "$bank on the manufacturing grid at ($x0, $y0)"
        expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$bank fixed ([$inst getPlacementStatus])"
        expect {$x0 >= $core_x0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y0 >= $core_y0 - 0.001 && $y1 <= $core_y1 + 0.001} \
            "$bank inside the core"
        if {$row eq "north" || $row eq "south"} {
            set edge_gap [expr {$row eq "north" ? $core_y1 - $y1 : $y0 - $core_y0}]
            expect {abs($edge_gap) < 0.01} [format "%s on the %s core edge (%.2f um off)" $bank $row $edge_gap]
        }
        set centre($bank) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set pin_side([$inst getName]) $measured
    }

    # Columns and rows
    foreach {west east} {flash0 flash1 vis0 vis1 vis2 vis3 flash2 flash3} {
        set gap [expr {[um [[[dict get $banks $east] getBBox] xMin]] - [um [[[dict get $banks $west] getBBox] xMax]]}]
        expect {$gap >= 2 * $halo_x} [format "%s west of %s with a %.1f um channel" $west $east $gap]
    }
    foreach {west east} {flash0 flash1 flash2 flash3} {
        expect {abs([lindex $centre($west) 1] - [lindex $centre($east) 1]) < 0.01} "$west and $east in one row"
    }
    set west_top [um [[[dict get $banks vis0] getBBox] yMax]]
    set east_bottom [um [[[dict get $banks vis3] getBBox] yMin]]
    expect {$east_bottom - $west_top >= 2 * $pin_keepout} \
        [format "east visibility pair %.1f um above the west pair, so no height is walled across both columns" \
            [expr {$east_bottom - $west_top}]]
    set west_gap [expr {[um [[[dict get $banks flash0] getBBox] xMin]] - $core_x0}]
    expect {abs($west_gap) < 1.0} [format "west column on the west core edge (%.2f um off, 1 at most for the track snap)" $west_gap]
    set channel [expr {[um [[[dict get $banks flash1] getBBox] xMin]] - [um [[[dict get $banks flash0] getBBox] xMax]]}]
    expect {$channel >= 200.0} [format "central channel %.1f um wide (200 at least)" $channel]
    set corridor [expr {$core_x1 - [um [[[dict get $banks flash1] getBBox] xMax]]}]
    expect {$corridor >= 190.0} [format "bus corridor %.1f um wide (190 at least)" $corridor]
    foreach {north south} {flash0 vis0 vis0 vis2 vis2 flash2 flash1 vis1 vis1 vis3 vis3 flash3} {
        expect {[lindex $centre($north) 1] > [lindex $centre($south) 1]} "$north north of $south"
    }
    foreach {upper lower} {flash0 flash2 vis0 vis2 flash1 flash3 vis1 vis3} {
        expect {abs([lindex $centre($upper) 0] - [lindex $centre($lower) 0]) < 0.01} "$upper above $lower in one column"
    }

    # Overlaps and facing pin edges
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
            lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
            set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$x_gap < 0 && $y_gap < 0} {
                miss "[$first getName] overlaps [$second getName]"
            } elseif {$x_gap < 0 && $y_gap < 2 * $pin_keepout} {
                set lower [expr {$ay0 < $by0 ? $first : $second}]
                set upper [expr {$ay0 < $by0 ? $second : $first}]
                expect {$pin_side([$lower getName]) eq "down" && $pin_side([$upper getName]) eq "up"} \
                    [format "%s and %s %.1f um apart, back to back" [$lower getName] [$upper getName] $y_gap]
            }
        }
    }

    # Keep-outs: no row or cell inside a halo or before the pins
    set keepouts {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$pin_side([$inst getName]) eq "down"} {
            lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $pin_keepout}] [expr {$x1 + $halo_x}] $y0]
        } else {
            lappend keepouts [list [expr {$x0 - $halo_x}] $y1 [expr {$x1 + $halo_x}] [expr {$y1 + $pin_keepout}]]
        }
        lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
    set row_hits 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$rx1 > $x0 + 0.01 && $rx0 < $x1 - 0.01 && $ry1 > $y0 + 0.01 && $ry0 < $y1 - 0.01} {
                incr row_hits
            }
        }
    }
    expect {$row_hits == 0} "no row inside an SRAM halo or pin keep-out ($row_hits found)"
    # A cell can sit in a keep-out only until it is legalized, because no row
    # reaches there; global placement leaves some overlap everywhere.
    set cell_hits 0
    set cells 0
    set on_sites 0
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        incr cells
        lassign [$inst getLocation] lx ly
        if {($lx - [$core xMin]) % 480 == 0 && ($ly - [$core yMin]) % 3780 == 0} {
            incr on_sites
        }
        lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
        set x [expr {($cx0 + $cx1) / 2}]
        set y [expr {($cy0 + $cy1) / 2}]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x > $x0 + 2.0 && $x < $x1 - 2.0 && $y > $y0 + 2.0 && $y < $y1 - 2.0} {
                incr cell_hits
                break
            }
        }
    }
    set legalized [expr {$on_sites == $cells}]
    if {$legalized} {
        expect {$cell_hits == 0} "no legal cell inside a halo or pin keep-out ($cell_hits found)"
    } else {
        pass [format "not legalized yet (%d of %d cells off the sites), %d overlap keep-outs that hold no rows" \
            [expr {$cells - $on_sites}] $cells $cell_hits]
    }

    # Supplies of the banks
    foreach inst $macros {
        set open {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open [[$iterm getMTerm] getName]
            }
        }
        expect {[llength $open] == 0} "[$inst getName] supplies connected $open"
    }

    # Pins
    puts "check_floorplan: pins"
    set sides {
        {^(clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|hit_.*)$} west all
        {^clu_.*$} south west_half
        {^tp_in_.*$} south east_end
        {^match_.*$} north west_half
        {^tp_out_.*$} north east_end
    }
    set vertical_layers {Metal2 Metal4}
    set horizontal_layers {Metal3 Metal5}
    set bad_pins {}
    set port_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr port_count
        set name [$bterm getName]
        set expected ""
        foreach {pattern side span} $sides {
            if {[regexp $pattern $name]} {
                set expected $side
                break
            }
        }
        set pins [$bterm getBPins]
        if {$expected eq "" || [llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
            lappend bad_pins "$name (no side or not placed)"
            continue
        }
        set shape [lindex [[lindex $pins 0] getBoxes] 0]
        lassign [box_um $shape] px0 py0 px1 py1
        set layer [[$shape getTechLayer] getName]
        set side [expr {$px0 <= $die_x0 + 0.01 ? "west" : ($px1 >= $die_x1 - 0.01 ? "east" : \
            ($py0 <= $die_y0 + 0.01 ? "south" : ($py1 >= $die_y1 - 0.01 ? "north" : "inside")))}]
        set x [expr {($px0 + $px1) / 2}]
        set allowed [expr {$side eq "west" ? $horizontal_layers : $vertical_layers}]
        if {$side ne $expected || $layer ni $allowed
            || ($span eq "west_half" && $x > $die_width / 2)
            || ($span eq "east_end" && $x < 0.8 * $die_width)} {
            lappend bad_pins "$name ($side, $layer, x $x)"
        }
    }
    expect {[llength $bad_pins] == 0} "$port_count signal pins on their planned edges and layers [lrange $bad_pins 0 9]"

    # Bus stages at their pins
    puts "check_floorplan: bus stages"
    foreach name {tp_stage_1 tp_stage_2} {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            miss "region $name is missing"
            continue
        }
        set boxes {}
        foreach box [$region getBoundaries] { lappend boxes [box_um $box] }
        set members 0
        set outside 0
        foreach group [$block getGroups] {
            if {[$group getName] ne $name} continue
            foreach inst [$group getInsts] {
                incr members
                lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
                set inside 0
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$cx0 >= $x0 - 5.0 && $cx1 <= $x1 + 5.0 && $cy0 >= $y0 - 5.0 && $cy1 <= $y1 + 5.0} { set inside 1 }
                }
                if {!$inside} { incr outside }
            }
        }
        expect {$members >= 257} "$name holds $members cells"
        if {$legalized} {
            expect {$outside == 0} "every cell of $name inside it ($outside outside)"
        } else {
            pass "not legalized yet, $outside cells of $name still outside it"
        }
    }
    set gate ""
    foreach inst [$block getInsts] {
        if {[regexp {^u_tp_bus[./]u_stage_1_gate[./]} [$inst getName]]} { set gate $inst }
    }
    if {$gate eq ""} {
        miss "no stage 1 clock gate in u_tp_bus"
    } else {
        lassign [box_um [$gate getBBox]] gx0 gy0 gx1 gy1
        lassign [box_um [[$block findBTerm tp_in_valid] getBBox]] px0 py0 px1 py1
        set distance [expr {hypot(($gx0 + $gx1 - $px0 - $px1) / 2, ($gy0 + $gy1 - $py0 - $py1) / 2)}]
        expect {$distance <= 100.0} [format "stage 1 clock gate %.1f um from tp_in_valid (100 at most)" $distance]
    }

    # Scan chains
    puts "check_floorplan: scan chains"
    set scan_flops {}
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master_name]} {
            dict set scan_flops [$inst getName] $inst
        } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq|dllr|dlhr)} $master_name] && ![regexp {^u_reset_sync[./]} [$inst getName]]} {
            lappend plain_flops [$inst getName]
        }
    }
    expect {[dict size $scan_flops] > 0} "[dict size $scan_flops] scan flops"
    expect {[llength $plain_flops] == 0} "no flop outside the reset synchronizer without scan [lrange $plain_flops 0 4]"

    # Follow each chain through buffers and delay cells
    set lengths {}
    set chained {}
    for {set k 0} {$k < 8} {incr k} {
        set port [$block findBTerm "scan_in\[$k\]"]
        set tail_port [$block findBTerm "scan_out\[$k\]"]
        if {$port eq "NULL" || $tail_port eq "NULL"} {
            miss "scan ports of chain $k are missing"
            continue
        }
        set net [$port getNet]
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
            set targets [chain_targets $net]
            set next_flops [lindex $targets 0]
            if {[lsearch -exact [lindex $targets 1] "scan_out\[$k\]"] >= 0 && [llength $next_flops] == 0} {
                set ended 1
                break
            }
            if {[llength $next_flops] != 1} {
                miss "chain $k branches or breaks after $length flops at net [$net getName]"
                break
            }
            set flop [lindex $next_flops 0]
            if {[dict exists $chained [$flop getName]]} {
                miss "chain $k reaches [$flop getName] twice"
                break
            }
            dict set chained [$flop getName] $k
            set last [$flop getName]
            incr length
            set net [[$flop findITerm Q] getNet]
        }
        expect {$ended} "chain $k runs from scan_in\[$k\] to scan_out\[$k\] through $length flops"
        expect {![regexp {^u_reset_sync[./]} $last]} "chain $k does not end on the reset synchronizer"
        lappend lengths $length
    }
    if {[llength $lengths]} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        expect {$longest - $shortest <= 1} "chains of equal length ($shortest to $longest)"
    }
    expect {[dict size $chained] == [dict size $scan_flops]} \
        "every scan flop on a chain ([dict size $chained] of [dict size $scan_flops])"

    # Scan enable of every scan flop
    set enable_loads [lindex [chain_targets [[$block findBTerm scan_en] getNet] SCE] 0]
    expect {[llength $enable_loads] == [dict size $scan_flops]} \
        "scan_en reaches the SCE pin of [llength $enable_loads] of [dict size $scan_flops] scan flops"

    # Routing layers
    puts "check_floorplan: routing layers"
    expect {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"} \
        "flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
    set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
                incr high_wires
            }
        }
    }
    expect {$high_wires == 0} "no signal wire above Metal5 ($high_wires found)"
    set grid_layers {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} { dict set grid_layers [[$shape getTechLayer] getName] 1 }
            }
        }
    }
    expect {[lsort [dict keys $grid_layers]] eq {Metal1 Metal5 TopMetal1}} \
        "power grid on Metal1, Metal5 and TopMetal1 (found [lsort [dict keys $grid_layers]])"
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set layers {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] { dict set layers [[$shape getTechLayer] getName] 1 }
            }
        }
        expect {[dict keys $layers] eq {TopMetal1}} "$name pins on TopMetal1 (found [dict keys $layers])"
    }
}

# Flops and ports that a net reaches through buffers and delay cells
proc chain_targets {net {terminal SCD}} {
    set flops {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq $terminal && [string match sg13g2_sdfrbp* $master_name]} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

if {[catch run_check message]} {
    puts "check_floorplan: FAIL, could not complete: $message"
    exit 1
}
if {$failures} {
    puts "check_floorplan: FAIL, $failures checks missed"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
