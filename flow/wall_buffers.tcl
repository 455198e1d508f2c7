# Waypoint buffers for nets that cross a visibility pair
#
# Each column's two visibility SRAMs stand back to back and block Metal1
# to Metal4, while Metal5 runs east-west, so the pair is a wall for
# north-south wires. A net whose driver stands north of a wall and whose
# sinks stand south of it (or the other way) is routed round one end of
# the wall. The placement estimate and the repair that follows it draw
# such a net straight across; in run r13 the routed detours left a nor2_2
# driving 378 fF, clock leaves with 1.8 ns of slew and the selector's
# record clock 1.6 ns late. 218 nets crossed a wall there, 38 of them
# clock nets.
#
# Every such net gets a buffer in the channel beside the wall end that
# its route takes, and the sinks beyond the wall move to the buffer's
# output. The estimate of each half then follows the real route, and the
# repair that follows sizes and buffers the halves from it. Data nets get
# a buf_4, clock nets a buf_8 like the rest of the tree.

proc wall_buffers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    # The buffers stand 6 um outside the SRAMs' 20 um halo in x
    # (MACRO_PLACE_HALO, which the flow no longer passes to this stage).
    set clear [expr {round(26.0 * $dbu)}]

    # A wall is the box round the visibility SRAMs of one column
    set walls {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] || $master ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
        set box [$inst getBBox]
        set key [$box xMin]
        if {[dict exists $walls $key]} {
            lassign [dict get $walls $key] x0 y0 x1 y1
            dict set walls $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set walls $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[dict size $walls] != 2} {
        error "wall_buffers: expected two visibility columns, found [dict size $walls]"
    }

    # The ends of each wall that a wire can pass
    # An end that stands on the core edge leaves no room.
    set ends {}
    dict for {key wall} $walls {
        lassign $wall x0 y0 x1 y1
        set passable {}
        if {$x0 - [$core xMin] > $clear} {
            lappend passable [expr {$x0 - $clear}]
        }
        if {[$core xMax] - $x1 > $clear} {
            lappend passable [expr {$x1 + $clear}]
        }
        if {![llength $passable]} {
            error "wall_buffers: no passable end beside the wall at [expr {$x0 / $dbu}] um"
        }
        dict set ends $key $passable
    }

    set buffered 0
    set clock_buffered 0
    set moved 0
    set slots {}
    set index 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set type [$net getSigType]
        if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
        if {[$net isDoNotTouch]} continue

        # The net's pins, with the driver first
        set driver {}
        set sinks {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } elseif {[$iterm isInputSignal]} {
                lappend sinks [list $iterm $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [list $x $y]
            }
        }
        if {![llength $driver] || [llength $sinks] == 0} continue
        lassign $driver dx dy

        # The first wall whose span holds the driver and a sink beyond it
        foreach key [dict keys $walls] {
            lassign [dict get $walls $key] x0 y0 x1 y1
            if {$dx <= $x0 || $dx >= $x1} continue
            # Pins on an SRAM's edge count with the side that they face
            set tol [expr {5 * $dbu}]
            if {$dy >= $y1 - $tol} {
                set driver_north 1
            } elseif {$dy <= $y0 + $tol} {
                set driver_north 0
            } else {
                continue
            }
            set far {}
            foreach sink $sinks {
                lassign $sink iterm x y
                if {$x <= $x0 || $x >= $x1} continue
                if {($driver_north && $y <= $y0 + $tol) || (!$driver_north && $y >= $y1 - $tol)} {
                    lappend far $sink
                }
            }
            if {![llength $far]} continue

            # Take the passable end nearest the driver and the far sinks
            set best {}
            foreach end [dict get $ends $key] {
                set cost [expr {abs($dx - $end)}]
                foreach sink $far {
                    set cost [expr {$cost + abs([lindex $sink 1] - $end)}]
                }
                if {![llength $best] || $cost < [lindex $best 1]} {
                    set best [list $end $cost]
                }
            }
            set end [lindex $best 0]

            # Spread the buffers of one end over the wall's height
            set slot [expr {[dict exists $slots $key,$end] ? [dict get $slots $key,$end] : 0}]
            dict set slots $key,$end [expr {$slot + 1}]
            set rows [expr {($y1 - $y0) / round(3.78 * $dbu)}]
            set y [expr {$y0 + round(3.78 * $dbu) * ((($slot * 7) % $rows))}]
            set x [expr {$end + (($slot / $rows) % 3) * round(8 * $dbu) * ($end < $x0 ? -1 : 1)}]

            set master [$db findMaster [expr {$type eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
            set name wall_buffer_$index
            incr index
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType $type
            foreach sink $far {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $branch
                incr moved
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            incr buffered
            if {$type eq "CLOCK"} {
                incr clock_buffered
            }
            break
        }
    }
    puts "wall_buffers: $buffered nets crossed a visibility pair ($clock_buffered clock nets); $moved sinks moved behind a buffer at a wall end"
    dict for {slot count} $slots {
        lassign [split $slot ,] key end
        puts [format "wall_buffers: wall at x %.1f um, end at x %.1f um: %d buffers" \
            [expr {double($key) / $dbu}] [expr {double($end) / $dbu}] $count]
    }
    return $buffered
}
