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
