# Bus region helpers

# The two bus stages stand in regions of their own (rows.tcl). The
# legalizer keeps every cell that is not in a region's group out of it, so
# the port buffers, the clock and reset tree buffers, the scan-enable
# fanout and the repair buffers of a stage were all legalized beyond the
# region's edge, up to 300 um from their pins: the port nets ran from the
# pin up past the flops and back (391 fF on a buf_1 in run r19), and the
# band just outside the regions held most of the global-route overflow.
# A cell joins a region's group when every cell or port on the far side
# of it belongs to that region: all the loads of its outputs are members
# or adopted cells, or it has no load but a port and every driver of its
# inputs is a member. A cell whose input comes from the other region, or
# that stands more than 150 um from the region, stays out, so that the
# repeaters on the run up the corridor keep their places. Adopting repeats
# until nothing changes, so a tree above the members follows its leaves. An
# adopted cell outside the region moves to the middle of its member
# connections, clamped into the region, and the next legalization puts it
# on a site there.

proc region_group_of {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return ""
    }
    return [$group getName]
}

proc region_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]}]
}

# The group that every connection on one side of a cell belongs to, or ""
proc region_side {iterms} {
    set found ""
    foreach iterm $iterms {
        set name [region_group_of [$iterm getInst]]
        if {$name eq "" || ($found ne "" && $name ne $found)} {
            return ""
        }
        set found $name
    }
    return $found
}

proc region_adopt {} {
    set block [ord::get_db_block]
    set groups {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        dict set groups [$group getName] [list $group [lindex [$region getBoundaries] 0]]
    }
    if {[dict size $groups] == 0} {
        return 0
    }
    set adopted 0
    set moved 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![region_is_logic $inst]} continue
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set loads {}
            set drivers {}
            set ports 0
            set outputs 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[$iterm isOutputSignal]} {
                    incr outputs
                    foreach other [$net getITerms] {
                        if {$other ne $iterm && [$other isInputSignal]} {
                            if {[region_is_logic [$other getInst]] || [[[$other getInst] getMaster] isBlock]} {
                                lappend loads $other
                            }
                        }
                    }
                    incr ports [llength [$net getBTerms]]
                } elseif {[$iterm isInputSignal]} {
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} {
                        lappend drivers $driver
                    }
                }
            }
            if {$outputs == 0} continue
            set name ""
            if {[llength $loads]} {
                set name [region_side $loads]
            } elseif {$ports && [llength $drivers]} {
                set name [region_side $drivers]
            }
            if {$name eq "" || ![dict exists $groups $name]} continue
            set foreign 0
            foreach driver $drivers {
                set other [region_group_of [$driver getInst]]
                if {$other ne "" && $other ne $name} {
                    set foreign 1
                }
            }
            if {$foreign} continue
            lassign [dict get $groups $name] group box
            set cell [$inst getBBox]
            set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
            set dx [expr {max([$box xMin] - $cx, 0, $cx - [$box xMax])}]
            set dy [expr {max([$box yMin] - $cy, 0, $cy - [$box yMax])}]
            if {$dx + $dy > [ord::microns_to_dbu 150]} continue
            $group addInst $inst
            incr adopted
            set changed 1

            # Move it into the region if it stands outside
            set width [$cell getDX]
            set height [$cell getDY]
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} continue
            set xs {}
            set ys {}
            foreach iterm [concat $loads $drivers] {
                set other [[$iterm getInst] getBBox]
                lappend xs [expr {([$other xMin] + [$other xMax]) / 2}]
                lappend ys [expr {([$other yMin] + [$other yMax]) / 2}]
            }
            if {[llength $xs]} {
                set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - $width / 2}]
                set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - $height / 2}]
            }
            set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    if {$adopted} {
        puts "regions: $adopted cells joined a bus region, $moved of them moved into it"
    }
    return $adopted
}

# Adopt before every legalization of this session
if {[info commands ::regions_detailed_placement] eq ""} {
    rename ::detailed_placement ::regions_detailed_placement
    proc ::detailed_placement {args} {
        region_adopt
        ::regions_detailed_placement {*}$args
    }
}
