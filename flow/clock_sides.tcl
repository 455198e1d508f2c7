# Clock tree sides of the visibility pairs

# Each column's visibility pair blocks Metal1 to Metal4 and Metal5 runs
# east-west, so a clock net whose driver stands north of a pair and some
# of whose sinks stand south of it (or the other way) is routed round the
# pair's end. The walls and the crossing rule are those of wall_buffers.

proc clock_walls {} {
    set block [ord::get_db_block]
    set walls {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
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
        error "clock_sides: expected two visibility columns, found [dict size $walls]"
    }
    return [lsort -integer -index 0 [dict values $walls]]
}

# Name the side of a point
# A point within a wall's span is on its north or south side (pins on an
# SRAM edge count with the side that they face); any other point is in
# the open part between the walls' spans, numbered from the west.
proc clock_side {walls x y} {
    set tolerance [ord::microns_to_dbu 5]
    set open 0
    foreach wall $walls {
        lassign $wall x0 y0 x1 y1
        if {$x > $x0 && $x < $x1} {
            set index [lsearch -exact $walls $wall]
            if {$y >= $y1 - $tolerance} {
                return wall${index}_north
            } elseif {$y <= $y0 + $tolerance} {
                return wall${index}_south
            }
            return wall${index}_inside
        }
        if {$x >= $x1} {
            incr open
        }
    }
    return open$open
}

proc clock_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Tell whether two sides lie across one wall
proc clock_sides_cross {first second} {
    if {![regexp {^wall(\d+)_(north|south)$} $first -> wall_a side_a]} {
        return 0
    }
    if {![regexp {^wall(\d+)_(north|south)$} $second -> wall_b side_b]} {
        return 0
    }
    return [expr {$wall_a == $wall_b && $side_a ne $side_b}]
}

# List the clock nets whose driver and some sinks lie across a wall
proc clock_crossings {} {
    set block [ord::get_db_block]
    set walls [clock_walls]
    set crossings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_side [clock_side $walls {*}[clock_pin_xy $driver]]
        set far 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[clock_sides_cross $driver_side [clock_side $walls {*}[clock_pin_xy $iterm]]]} {
                incr far
            }
        }
        if {$far} {
            lappend crossings [list $net $driver $far]
        }
    }
    return $crossings
}

# Move the driver of each crossing clock net beyond the wall's end
# The tree builder can leave a branch buffer on one side of a pair with
# loads on the other. The buffer moves along its row to the end of the
# pair that costs the least wire, so both of its nets run in the open
# channel as routed, and the timing repair that follows sees the detour.
proc clock_crossings_mend {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set walls [clock_walls]
    set clear [ord::microns_to_dbu 26]
    set moved 0
    foreach crossing [clock_crossings] {
        lassign $crossing net driver far
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            puts "clock_sides: [$net getName] crosses a pair from [$inst getName], which is not a buffer"
            continue
        }
        lassign [clock_pin_xy $driver] x y
        regexp {^wall(\d+)_} [clock_side $walls $x $y] -> index
        lassign [lindex $walls $index] x0 y0 x1 y1
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach end [list [expr {$x0 - $clear - $width}] [expr {$x1 + $clear}]] {
            if {$end < [$core xMin] || $end + $width > [$core xMax]} continue
            set cost [expr {abs($end - $x)}]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set cost [expr {$cost + abs([lindex [clock_pin_xy $iterm] 0] - $end)}]
                }
            }
            if {![llength $best] || $cost < [lindex $best 1]} {
                set best [list $end $cost]
            }
        }
        $inst setLocation [lindex $best 0] [lindex [$inst getLocation] 1]
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}
