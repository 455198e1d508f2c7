# Liberty model against flat timing

foreach name {CHECK_ROLE CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_NETLIST CHECK_MODEL CHECK_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_views: FAIL, $name is not set"
        exit 1
    }
}
set role $::env(CHECK_ROLE)
set corner $::env(CHECK_CORNER)
set flat_file [file join $::env(CHECK_DIR) flat_[file rootname [file tail $::env(CHECK_MODEL)]].txt]

# Allow 20 ps between the model and flat timing
# The model's input arcs are single values at the 0.15 ns transition of
# the constraints, and its output tables are read at their 10 fF load, so
# the two agree to a few picoseconds when both are timed without derates.
set margin 0.020

# Compare ports of every edge and stream
# rst_n is left out, because its bound ignores clock latency and the
# model can give it only as a recovery arc against the clock.
set ports {hit_valid hit_data[0] hit_data[47] scan_in[0] clu_valid clu_data[63] tp_in_valid tp_in_data[0]
           tp_in_data[255] match_ready hit_ready scan_out[0] clu_ready match_valid match_data[0]
           tp_out_valid tp_out_data[128]}

proc port_slacks {ports} {
    set slacks {}
    foreach name $ports {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            puts "check_views: FAIL, no port $name"
            exit 1
        }
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                puts "check_views: FAIL, $name has no [expr {$side eq "max" ? "setup" : "hold"}] path at the $::corner corner"
                exit 1
            }
            dict set slacks $name $side $slack
        }
    }
    return $slacks
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

if {$role eq "flat"} {
    # Read the routed netlist and its parasitics
    read_verilog $::env(CHECK_NETLIST)
    link_design inconnu_fm
    if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
        puts "check_views: FAIL, no parasitics in CHECK_SPEF"
        exit 1
    }

    # Fail on any warning from the parasitics
    # read_spef only warns about a pin or net that the netlist lacks, and
    # drops its capacitance, so flat timing would come out optimistic.
    set spef_log [file join $::env(CHECK_DIR) spef_[file rootname [file tail $::env(CHECK_MODEL)]].log]
    log_begin $spef_log
    read_spef $::env(CHECK_SPEF)
    log_end
    set channel [open $spef_log]
    set warnings [regexp -all -line -inline {^Warning.*$} [read $channel]]
    close $channel
    if {[llength $warnings]} {
        puts "check_views: FAIL, [llength $warnings] warnings on $::env(CHECK_SPEF) against $::env(CHECK_NETLIST), the first: [lindex $warnings 0]"
        exit 1
    }
    puts "check_views: $::env(CHECK_SPEF) matches the netlist"
    read_sdc $::env(CHECK_SDC)
    puts "check_views: flat timing of $::env(CHECK_NETLIST) at the $corner corner"

    # Time the ports with and without on-chip variation
    set derated [port_slacks $ports]
    unset_timing_derate
    set plain [port_slacks $ports]
    set channel [open $flat_file w]
    puts $channel [list $plain $derated]
    close $channel
    puts "check_views: wrote $flat_file"
    exit 0
}

# Wrap the model in a top with the block's ports
set wrapper [file join $::env(CHECK_DIR) model_top_$corner.v]
set declarations {}
set names {}
set channel [open $::env(CHECK_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "    $direction $range$name;"
        lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $channel
if {"clk" ni $names} {
    puts "check_views: FAIL, no port declarations in $::env(CHECK_NETLIST)"
    exit 1
}
set channel [open $wrapper w]
puts $channel "module model_top ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "    inconnu_fm block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

# Read the model in place of the block
# write_timing_model leaves the derates out of every arc, so the model is
# compared with flat timing without derates. The chip derates the model's
# output arcs like any cell's, but not its setup and hold values, so the
# difference on the inputs is reported as the margin that the chip must
# keep.
read_liberty $::env(CHECK_MODEL)
read_verilog $wrapper
link_design model_top
read_sdc $::env(CHECK_SDC)
unset_timing_derate
puts "check_views: [file tail $::env(CHECK_MODEL)] at the $corner corner"
set model [port_slacks $ports]

# Compare each slack
if {![file readable $flat_file]} {
    puts "check_views: FAIL, no flat timing in $flat_file"
    exit 1
}
set channel [open $flat_file]
lassign [read $channel] plain derated
close $channel
set failed 0
set compared 0
set variation 0.0
dict for {name sides} $model {
    dict for {side slack} $sides {
        if {![dict exists $plain $name $side]} {
            puts "check_views: FAIL, $name $side is not in $flat_file"
            exit 1
        }
        set reference [dict get $plain $name $side]
        set difference [expr {$slack - $reference}]
        set verdict [expr {abs($difference) <= $margin ? "ok  " : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        incr compared
        puts [format "check_views: %s %-16s %s slack %8.3f ns in the model, %8.3f ns flat (%+.3f)" \
            $verdict $name [expr {$side eq "max" ? "setup" : "hold "}] $slack $reference $difference]
        if {[get_property [get_ports $name] direction] eq "input"} {
            set variation [expr {max($variation, $reference - [dict get $derated $name $side])}]
        }
    }
}
puts [format "check_views: on-chip variation takes up to %.3f ns from the input checks at the %s corner" $variation $corner]
if {$failed} {
    puts "check_views: FAIL [file tail $::env(CHECK_MODEL)] differs from flat timing by more than [expr {round($margin * 1000)}] ps"
    exit 1
}
puts "check_views: PASS [file tail $::env(CHECK_MODEL)], $compared slacks within [expr {round($margin * 1000)}] ps of flat timing"
