# Via resistance from the technology LEF
#
# The platform's RC settings give every via 2 ohms, a tenth of the
# RESISTANCE that the kit's technology LEF gives a cut on Via1 to Via4
# (20 ohms). Estimates and extraction take the LEF's values here, so that
# a detour with many vias is not read as cheaper than it is. An estimate
# takes them through set_layer_rc, whose units follow the loaded Liberty;
# an extraction without Liberty ("extract") sets the technology's cut
# layers in ohms.

proc via_rc_from_lef {{use estimate}} {
    if {![info exists ::env(TECH_LEF)] || ![file readable $::env(TECH_LEF)]} {
        error "via_rc: the technology LEF is not readable"
    }
    set file [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    set set 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer ne "NULL" && [$tech_layer getLowerLayer] ne "NULL" &&
                [[$tech_layer getLowerLayer] getType] eq "ROUTING"} {
                if {$use eq "extract"} {
                    $tech_layer setResistance $ohms
                } else {
                    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
                }
                puts "via_rc: $layer $ohms ohms a cut"
                incr set
            }
            set layer ""
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $file
    if {$set < 4} {
        error "via_rc: found the resistance of only $set cut layers in $::env(TECH_LEF)"
    }
}

# Wire resistance and capacitance from this design's extraction
#
# The platform's layer values come from small designs and give Metal5
# 0.086 fF/um, while the extraction of run r17's routed database gives
# 0.181 fF/um: long nets run on Metal5 between dense neighbours and under
# the TopMetal1 straps. A least-squares fit of the extracted capacitance
# and resistance of the 15,553 nets over 50 um against their routed
# length on each layer gave the values below (fF/um and ohm/um). The
# platform's values had also given Metal2 and Metal3 3.5 to 6 times the
# extracted resistance. With them the global-route estimate read the
# worst 100 routed endpoints 1.25 ns too optimistic on average
# (runs/r17_correlation.rst).
# Sign-off times the slow corner at 1.12 times the nominal capacitance and
# the fast corner at 0.88 times, so each corner's estimate is scaled alike.
proc layer_rc_from_extraction {} {
    set values {
        Metal2 0.154 0.44
        Metal3 0.183 0.44
        Metal4 0.173 0.44
        Metal5 0.181 0.44
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {[sta::find_scene $corner] eq "NULL"} {
            error "via_rc: the flow has no $corner corner"
        }
        foreach {layer capacitance resistance} $values {
            set_layer_rc -corner $corner -layer $layer \
                -capacitance [expr {$scale * $capacitance * 1e-3}] -resistance [expr {$resistance * 1e-3}]
        }

        # Give placement estimates a mean layer and 10% for the detours
        # that a Steiner tree leaves out
        foreach kind {-signal -clock} {
            set_wire_rc -corner $corner $kind -capacitance [expr {$scale * 0.19e-3}] -resistance 0.48e-3
        }
    }
    puts "via_rc: layer and wire RC from this design's extraction, capacitance x1.12 slow and x0.88 fast"
}
