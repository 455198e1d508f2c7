# Global-route estimate against routed timing

source $::env(SCRIPTS_DIR)/load.tcl

# Read a setting or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Stop with a message
proc fail {message} {
    puts "correlation: FAIL $message"
    exit 1
}

# Stop on a missing or empty input
proc require_file {path what} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "$what $path is missing or empty"
    }
}

# Write and read tab-separated tables
proc write_table {path header rows} {
    set file [open $path w]
    puts $file [join $header \t]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

proc read_table {path} {
    set file [open $path]
    set header [split [gets $file] \t]
    set rows {}
    while {[gets $file line] >= 0} {
        set row {}
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $file
    return $rows
}

# Take one report_checks path apart
# The summary repeats the data arrival time with a minus sign, so only
# the first such line counts.
proc path_report {args} {
    set command [list report_checks -path_delay max -corner slow -fields {input_pins slew cap fanout} -digits 4 {*}$args]
    sta::with_output_to_variable text $command
    set stages {}
    set labels {}
    set data 1
    foreach line [split $text \n] {
        if {[regexp {^\s*(.*?)\s*([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> numbers edge pin cell]} {
            if {!$data} continue
            set values [regexp -all -inline {\S+} $numbers]
            set stage [dict create pin $pin edge $edge cell $cell fanout "" load "" slew "" delay "" arrival ""]
            set columns [expr {[llength $values] == 5 ? {fanout load slew delay arrival} : {slew delay arrival}}]
            foreach key [lrange $columns end-[expr {[llength $values] - 1}] end] value $values {
                dict set stage $key $value
            }
            lappend stages $stage
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            dict set labels slack $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
            if {$data} {
                dict set labels arrival $value
            }
            set data 0
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[\^v]\s+)?(\S.*?)\s*$} $line -> value label]} {
            if {$label eq "clock network delay (propagated)" && [dict exists $labels launch]} {
                set label capture
            } elseif {$label eq "clock network delay (propagated)"} {
                set label launch
            }
            dict set labels $label $value
        }
    }
    if {[llength $stages] == 0 || ![dict exists $labels slack]} {
        fail "no path found for report_checks $args"
    }
    return [list $stages $labels]
}

# Give the launch and capture latency and the data arrival of a path
proc path_times {labels} {
    set times {}
    foreach key {launch capture arrival} {
        lappend times [expr {[dict exists $labels $key] ? [dict get $labels $key] : 0.0}]
    }
    return $times
}

# Time the pins and edges of a routed path again
proc same_path {routed_row} {
    set pins [split [dict get $routed_row pins] " "]
    set edges [split [dict get $routed_row edges] ""]
    set through {}
    foreach pin [lrange $pins 1 end-1] edge [lrange $edges 1 end-1] {
        lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [get_pins $pin]
    }
    set last [lindex $pins end]
    set target [expr {[dict get $routed_row kind] eq "port" ? [get_ports $last] : [get_pins $last]}]
    set first [lindex $pins 0]
    set source [expr {[get_pins -quiet $first] ne "" ? [get_pins $first] : [get_ports $first]}]
    return [path_report -from $source {*}$through \
        [expr {[lindex $edges end] eq "^" ? "-rise_to" : "-fall_to"}] $target]
}

# Name the nets that a path drives
proc path_nets {stages} {
    set nets {}
    foreach stage $stages {
        if {[dict get $stage fanout] eq ""} continue
        set pin [get_pins -quiet [dict get $stage pin]]
        if {$pin ne ""} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        } else {
            lappend nets [string map {\\ {}} [[[[ord::get_db_block] findBTerm [dict get $stage pin]] getNet] getName]]
        }
    }
    return $nets
}

# Read length, layers and vias of named nets
proc route_lengths {nets kind} {
    set file [file join $::correlation_dir wire_length_$kind.txt]
    file delete $file
    sta::with_output_to_variable log [list report_wire_length -net [get_nets $nets] -$kind -verbose -file $file]
    set lengths {}
    set input [open $file]
    gets $input
    while {[gets $input line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] < 12} continue
        lassign $fields tool name length pins vias metal1 metal2 metal3 metal4 metal5
        dict set lengths [string map {\\ {}} $name] [dict create length $length vias $vias \
            metal2 $metal2 metal3 $metal3 metal4 $metal4 metal5 $metal5]
    }
    close $input
    return $lengths
}

# Sum the resistance and capacitance of named nets in a SPEF file
# Coupling capacitance is counted in full, as the timing reads it. Names
# are compared without their escapes, which the extraction puts before
# every dot and the estimate only before brackets.
proc spef_totals {path nets} {
    foreach net $nets {
        dict set wanted $net 1
    }
    set input [open $path]
    set capacitance_unit 1.0
    set resistance_unit 1.0
    set names {}
    set totals {}
    set current ""
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
            set capacitance_unit [expr {$scale * [dict get {PF 1.0 FF 1e-3} $unit]}]
        } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
            set resistance_unit [expr {$scale * [dict get {OHM 1.0 KOHM 1e3} $unit]}]
        } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name] && $current eq ""} {
            set name [string map {\\ {}} $name]
            if {[dict exists $wanted $name]} {
                dict set names *$index $name
            }
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set name [string map {\\ {}} $name]
            set current [expr {[dict exists $wanted $name] ? $name : "-"}]
            set ground 0.0
            set coupling 0.0
            set resistance 0.0
        } elseif {$current ne "" && [regexp {^\*(CONN|CAP|RES)} $line -> section]} {
        } elseif {$current ne "" && [string match {\*END*} $line]} {
            if {$current ne "-"} {
                dict set totals $current [dict create \
                    resistance [expr {$resistance * $resistance_unit}] \
                    ground [expr {$ground * $capacitance_unit}] \
                    coupling [expr {$coupling * $capacitance_unit}]]
            }
            set current ""
        } elseif {$current ne "" && $current ne "-"} {
            set fields [regexp -all -inline {\S+} $line]
            if {$section eq "CAP" && [llength $fields] == 3} {
                set ground [expr {$ground + [lindex $fields 2]}]
            } elseif {$section eq "CAP" && [llength $fields] == 4} {
                set coupling [expr {$coupling + [lindex $fields 3]}]
            } elseif {$section eq "RES" && [llength $fields] == 4} {
                set resistance [expr {$resistance + [lindex $fields 3]}]
            }
        }
    }
    close $input
    foreach net $nets {
        if {![dict exists $totals $net]} {
            fail "net $net is not in $path"
        }
    }
    return $totals
}

# Write one row of net figures for each net
# The wire capacitance is the one that the timing reads at the slow
# corner, which for an estimate can exceed what its SPEF holds.
proc net_rows {nets lengths totals} {
    set rows {}
    foreach net $nets {
        sta::with_output_to_variable text [list report_net -corner slow -digits 5 $net]
        if {![regexp {Wire capacitance: ([0-9.]+(?:e-?[0-9]+)?)} $text -> wire]} {
            fail "no wire capacitance for $net"
        }
        set row [list $net]
        foreach key {length metal2 metal3 metal4 metal5 vias} {
            lappend row [expr {[dict exists $lengths $net] ? [dict get $lengths $net $key] : "-"}]
        }
        set total [dict get $totals $net]
        lappend row [format %.1f [dict get $total resistance]] \
            [format %.2f [expr {1e3 * [dict get $total ground]}]] \
            [format %.2f [expr {1e3 * [dict get $total coupling]}]] [format %.2f [expr {1e3 * $wire}]]
        lappend rows $row
    }
    return $rows
}

# Read the settings and check the inputs
set net_header {net length_um metal2_um metal3_um metal4_um metal5_um vias resistance_ohm ground_ff coupling_ff timed_ff}
set step [setting CORRELATION_STEP ""]
set correlation_dir [setting CORRELATION_DIR ""]
set routed_db [setting ROUTED_DB 5_2_route_unrepaired.odb]
set estimate_db [setting ESTIMATE_DB 5_1_grt.odb]
set estimate_spef [setting ESTIMATE_SPEF ""]
set timing_sdc [setting TIMING_SDC 5_1_grt.sdc]
set endpoint_count [setting ENDPOINT_COUNT 100]
set detail_count [setting DETAIL_COUNT 5]
set tolerance [setting TOLERANCE 0.15]
if {$step ni {routed estimate cross}} {
    fail "set CORRELATION_STEP to routed, estimate or cross"
}
if {$correlation_dir eq "" || ![file isdirectory $correlation_dir]} {
    fail "CORRELATION_DIR '$correlation_dir' is not a folder"
}
require_file [file join $::env(RESULTS_DIR) $timing_sdc] "constraints"
set routed_table [file join $correlation_dir routed_endpoints.tsv]
set routed_stage_table [file join $correlation_dir routed_stages.tsv]
set routed_net_table [file join $correlation_dir routed_nets.tsv]
set estimate_path_table [file join $correlation_dir estimate_endpoints.tsv]

if {$step eq "routed"} {
    set routed_spef [setting ROUTED_SPEF ""]
    require_file [file join $::env(RESULTS_DIR) $routed_db] "routed database"
    require_file $routed_spef "routed SPEF"

    # Load the routed database and its extraction
    puts "correlation: timing $routed_db with $routed_spef"
    load_design $routed_db $timing_sdc
    set_propagated_clock [all_clocks]
    read_spef -corner slow $routed_spef
    report_worst_slack -max
    report_tns

    # Find the worst setup endpoints at the slow corner
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack \
        -group_path_count $endpoint_count -endpoint_path_count 1] {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        if {![dict exists $ends $name] || [dict get $ends $name slack] > [$path_end slack]} {
            dict set ends $name [dict create slack [$path_end slack] \
                kind [expr {[$pin is_top_level_port] ? "port" : "pin"}]]
        }
    }
    set order [lsort -real -index 1 [lmap name [dict keys $ends] {list $name [dict get $ends $name slack]}]]
    set names [lmap item [lrange $order 0 [expr {$endpoint_count - 1}]] {lindex $item 0}]
    if {[llength $names] < $endpoint_count} {
        fail "found [llength $names] endpoints, fewer than $endpoint_count"
    }
    puts "correlation: [llength $names] endpoints from [format %.3f [expr {1e9 * [dict get $ends [lindex $names 0] slack]}]] ns"

    # Record the worst path to each endpoint
    set rows {}
    set stage_rows {}
    set path_nets {}
    set rank 0
    foreach name $names {
        incr rank
        set kind [dict get $ends $name kind]
        set target [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
        lassign [path_report -to $target] stages labels
        set edges [join [lmap stage $stages {dict get $stage edge}] ""]
        lappend rows [list $rank $name $kind [dict get $labels slack] {*}[path_times $labels] \
            [join [lmap stage $stages {dict get $stage pin}] " "] $edges]
        foreach stage $stages {
            lappend stage_rows [list $name {*}[dict values $stage]]
        }
        foreach label {launch capture {clock reconvergence pessimism} {library setup time} {library recovery time} \
            {output external delay} {input external delay}} {
            if {[dict exists $labels $label]} {
                lappend stage_rows [list $name $label "" "" "" "" "" [dict get $labels $label] ""]
            }
        }
        foreach net [path_nets $stages] {
            dict set path_nets $net 1
        }
    }
    write_table $routed_table {rank endpoint kind slack_ns launch_ns capture_ns arrival_ns pins edges} $rows
    write_table $routed_stage_table {endpoint pin edge cell fanout load_pf slew_ns delay_ns arrival_ns} $stage_rows
    puts "correlation: wrote $routed_table and $routed_stage_table"

    # Measure the nets along these paths
    grt::have_routes
    set nets [dict keys $path_nets]
    set lengths [route_lengths $nets detailed_route]
    set totals [spef_totals $routed_spef $nets]
    write_table $routed_net_table $net_header [net_rows $nets $lengths $totals]
    puts "correlation: wrote $routed_net_table, [llength $nets] nets"
    exit 0
}


# Time the estimate's own worst path to each endpoint on the routed database
# The routed step compares the routed worst paths; an estimate can part
# from the routed timing more on the paths that it itself finds worst,
# which are the ones that the repair at global route acts on.
if {$step eq "cross"} {
    set routed_spef [setting ROUTED_SPEF ""]
    require_file [file join $::env(RESULTS_DIR) $routed_db] "routed database"
    require_file $routed_spef "routed SPEF"
    require_file $estimate_path_table "estimate path table (run CORRELATION_STEP=estimate first)"
    load_design $routed_db $timing_sdc
    set_propagated_clock [all_clocks]
    read_spef -corner slow $routed_spef
    set rows {}
    set differences {}
    foreach row [read_table $estimate_path_table] {
        lassign [same_path $row] stages labels
        lassign [path_times $labels] launch capture arrival
        set routed [dict get $labels slack]
        set difference [expr {$routed - [dict get $row slack_ns]}]
        lappend differences $difference
        set launch_change [expr {$launch - [dict get $row launch_ns]}]
        set capture_change [expr {$capture - [dict get $row capture_ns]}]
        set data_change [expr {$arrival - $launch - [dict get $row arrival_ns] + [dict get $row launch_ns]}]
        lappend rows [list [dict get $row rank] [dict get $row endpoint] [dict get $row slack_ns] $routed \
            [format %.4f $difference] [format %.4f $launch_change] [format %.4f $capture_change] [format %.4f $data_change]]
    }
    if {[llength $rows] == 0} {
        fail "no rows in $estimate_path_table"
    }
    set cross_table [file join $correlation_dir cross.tsv]
    write_table $cross_table {rank endpoint estimate_ns routed_same_path_ns routed_less_estimate_ns
        launch_later_ns capture_later_ns data_later_ns} $rows
    set count [llength $differences]
    set beyond 0
    foreach value $differences {
        if {abs($value) > $tolerance} {
            incr beyond
        }
    }
    set parts {}
    foreach index {5 6 7} {
        lappend parts [format %.3f [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row $index}]] / $count}]]
    }
    set file [open [file join $correlation_dir summary.txt] a]
    foreach channel [list stdout $file] {
        puts $channel "correlation: the estimate's own worst path to each endpoint, timed on the routed database"
        puts $channel "correlation: mean of routed less estimated [format %.3f [expr {[tcl::mathop::+ {*}$differences] / $count}]] ns"
        puts $channel "correlation: mean magnitude [format %.3f [expr {[tcl::mathop::+ {*}[lmap value $differences {expr {abs($value)}}]] / $count}]] ns"
        puts $channel "correlation: beyond $tolerance ns $beyond of $count"
        puts $channel "correlation: routed later on average: launch [lindex $parts 0] ns, capture [lindex $parts 1] ns, data [lindex $parts 2] ns"
    }
    close $file
    puts "correlation: wrote $cross_table"
    exit 0
}

# Load the database that the estimate was made on
require_file [file join $::env(RESULTS_DIR) $estimate_db] "estimate database"
require_file [file join $::env(RESULTS_DIR) $routed_db] "routed database"
foreach table [list $routed_table $routed_stage_table $routed_net_table] {
    require_file $table "routed table (run CORRELATION_STEP=routed first)"
}
load_design $estimate_db $timing_sdc
set_propagated_clock [all_clocks]
grt::have_routes

# Read the estimate that the repair acted on, or estimate again
# Without a SPEF the stored global routes are estimated with the flow's
# own layer and via values, as global routing does.
if {$estimate_spef ne ""} {
    require_file $estimate_spef "estimate SPEF"
    puts "correlation: timing $estimate_db with $estimate_spef"
    read_spef -corner slow $estimate_spef
} else {
    set estimate_spef [file join $correlation_dir estimate_slow.spef]
    puts "correlation: timing $estimate_db with its stored global routes"
    source [file join [file dirname $::env(DESIGN_CONFIG)] via_rc.tcl]
    via_rc_from_lef
    layer_rc_from_extraction
    estimate_parasitics -global_routing -spef_file [file join $correlation_dir estimate.spef]
    require_file $estimate_spef "estimate SPEF"
}
report_worst_slack -max
report_tns

# Compare the netlists of both databases
# Detailed routing may add antenna diodes and fill only, so any other
# cell, master or connection that differs fails the comparison.
set other [odb::dbDatabase_create]
odb::read_db $other [file join $::env(RESULTS_DIR) $routed_db]
set routed_block [[$other getChip] getBlock]
set estimate_block [ord::get_db_block]
set estimate_cells {}
foreach inst [$estimate_block getInsts] {
    dict set estimate_cells [$inst getName] $inst
}
set added {}
set moved 0
set remastered {}
set routed_cells {}
foreach inst [$routed_block getInsts] {
    set name [$inst getName]
    dict set routed_cells $name 1
    if {![dict exists $estimate_cells $name]} {
        dict incr added [[$inst getMaster] getName]
        continue
    }
    set before [dict get $estimate_cells $name]
    if {[[$before getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend remastered $name
    }
    if {[$before getLocation] ne [$inst getLocation] || [$before getOrient] ne [$inst getOrient]} {
        incr moved
    }
}
set removed {}
foreach name [dict keys $estimate_cells] {
    if {![dict exists $routed_cells $name]} {
        dict incr removed [[[dict get $estimate_cells $name] getMaster] getName]
    }
}
set rewired {}
set diode_nets 0
foreach net [$routed_block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set extra 0
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {[dict exists $estimate_cells $inst]} {
            lappend pins $inst/[[$iterm getMTerm] getName]
        } else {
            incr extra
        }
    }
    set before [$estimate_block findNet [$net getName]]
    set pins_before {}
    if {$before ne "NULL"} {
        set pins_before [lmap iterm [$before getITerms] {
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
    }
    if {[lsort $pins] ne [lsort $pins_before]} {
        lappend rewired [$net getName]
    } elseif {$extra > 0} {
        incr diode_nets
    }
}
set physical {}
set logic {}
dict for {master count} $added {
    if {[regexp {antenna|fill|decap|tap} $master]} {
        lappend physical "$count $master"
    } else {
        lappend logic "$count $master"
    }
}
set netlist_report [file join $correlation_dir netlist.txt]
set file [open $netlist_report w]
puts $file "estimate $estimate_db, routed $routed_db"
puts $file "added cells: [expr {[llength $physical] ? [join $physical {, }] : {none}}]"
puts $file "added logic cells: [expr {[llength $logic] ? [join $logic {, }] : {none}}]"
puts $file "removed cells: [expr {[dict size $removed] ? $removed : {none}}]"
puts $file "cells of another master: [llength $remastered] [lrange $remastered 0 9]"
puts $file "cells moved: $moved"
puts $file "nets with added diode or fill pins only: $diode_nets"
puts $file "nets connected otherwise: [llength $rewired] [lrange $rewired 0 9]"
close $file
set netlist_same [expr {[llength $logic] == 0 && [dict size $removed] == 0 &&
    [llength $remastered] == 0 && [llength $rewired] == 0}]
puts "correlation: netlists ([expr {$netlist_same ? "same logic" : "DIFFER"}]):"
puts [string trimright [read [set file [open $netlist_report]]]]
close $file
odb::dbDatabase_destroy $other
if {!$netlist_same} {
    fail "the routed netlist differs from the estimated one beyond antenna diodes and fill ($netlist_report)"
}

# Time the same endpoints with the estimate
set routed_rows [read_table $routed_table]
set rows {}
set estimate_paths {}
set differences {}
foreach row $routed_rows {
    set name [dict get $row endpoint]
    set target [expr {[dict get $row kind] eq "port" ? [get_ports $name] : [get_pins $name]}]
    set slack ""
    foreach path_end [find_timing_paths -to $target -path_delay max -corner slow \
        -group_path_count 1 -endpoint_path_count 1] {
        set value [expr {1e9 * [$path_end slack]}]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        fail "no estimated path to $name"
    }
    lassign [path_report -to $target] own_stages own_labels
    lappend estimate_paths [list [dict get $row rank] $name [dict get $row kind] [dict get $own_labels slack] \
        {*}[path_times $own_labels] [join [lmap stage $own_stages {dict get $stage pin}] " "] \
        [join [lmap stage $own_stages {dict get $stage edge}] ""]]
    set routed [dict get $row slack_ns]
    set difference [expr {$routed - $slack}]
    lappend differences $difference

    # Split the parting on the routed path into clocks and data
    # A positive change is a later arrival on the routed database.
    lassign [same_path $row] stages labels
    lassign [path_times $labels] launch capture arrival
    set launch_change [expr {[dict get $row launch_ns] - $launch}]
    set capture_change [expr {[dict get $row capture_ns] - $capture}]
    set data_change [expr {[dict get $row arrival_ns] - [dict get $row launch_ns] - $arrival + $launch}]
    lappend rows [list [dict get $row rank] $name [format %.4f $routed] [format %.4f $slack] [format %.4f $difference] \
        [dict get $labels slack] [format %.4f $launch_change] [format %.4f $capture_change] [format %.4f $data_change]]
}
write_table $estimate_path_table {rank endpoint kind slack_ns launch_ns capture_ns arrival_ns pins edges} $estimate_paths
set endpoint_table [file join $correlation_dir endpoints.tsv]
write_table $endpoint_table {rank endpoint routed_ns estimate_ns routed_less_estimate_ns
    estimate_same_path_ns launch_later_ns capture_later_ns data_later_ns} $rows

# Summarize the partings
set count [llength $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
set magnitude [expr {[tcl::mathop::+ {*}[lmap value $differences {expr {abs($value)}}]] / $count}]
set beyond 0
foreach value $differences {
    if {abs($value) > $tolerance} {
        incr beyond
    }
}
set by_difference [lsort -real -index 4 $rows]
set worse [lindex $by_difference 0]
set better [lindex $by_difference end]
set summary [file join $correlation_dir summary.txt]
set file [open $summary w]
foreach channel [list stdout $file] {
    puts $channel "correlation: $count worst routed endpoints of $routed_db, slow corner, setup"
    puts $channel "correlation: routed from [lindex $rows 0 2] ns, estimated from [lindex [lsort -real -index 3 $rows] 0 3] ns"
    puts $channel "correlation: mean of routed less estimated [format %.3f $mean] ns"
    puts $channel "correlation: mean magnitude [format %.3f $magnitude] ns"
    puts $channel "correlation: beyond $tolerance ns $beyond of $count"
    puts $channel "correlation: routed worse most [lindex $worse 4] ns at [lindex $worse 1]"
    puts $channel "correlation: routed better most [lindex $better 4] ns at [lindex $better 1]"
}
close $file
puts "correlation: wrote $endpoint_table and $summary"

# Compare the paths that part most, stage by stage
set stages_routed {}
foreach row [read_table $routed_stage_table] {
    dict lappend stages_routed [dict get $row endpoint] $row
}
set routed_nets {}
foreach row [read_table $routed_net_table] {
    dict set routed_nets [dict get $row net] $row
}

# Measure the same nets in the estimate
set nets [dict keys $routed_nets]
set lengths [route_lengths $nets global_route]
set totals [spef_totals $estimate_spef $nets]
set estimate_rows [net_rows $nets $lengths $totals]
set estimate_nets {}
foreach net_row $estimate_rows {
    dict set estimate_nets [lindex $net_row 0] $net_row
}
set estimate_net_table [file join $correlation_dir estimate_nets.tsv]
write_table $estimate_net_table $net_header $estimate_rows
puts "correlation: wrote $estimate_net_table, [llength $nets] nets"

# Compare the nets of these paths by routed length
# Each bin gives the mean routed and estimated length and the mean
# capacitance that the timing reads on each.
set bin_report [file join $correlation_dir nets_by_length.txt]
set file [open $bin_report w]
puts $file [format "%-12s %5s %14s %14s %14s %14s %6s" "routed um" nets "routed um" "estimate um" "routed fF" "estimate fF" ratio]
foreach {low high} {0 10 10 25 25 50 50 100 100 300 300 100000} {
    set count 0
    set sums {0.0 0.0 0.0 0.0}
    dict for {net routed_row} $routed_nets {
        set routed_length [dict get $routed_row length_um]
        set estimate_row [dict get $estimate_nets $net]
        set estimate_length [lindex $estimate_row 1]
        if {![string is double -strict $routed_length] || ![string is double -strict $estimate_length]} continue
        if {$routed_length < $low || $routed_length >= $high} continue
        incr count
        set values [list $routed_length $estimate_length [dict get $routed_row timed_ff] [lindex $estimate_row end]]
        set sums [lmap sum $sums value $values {expr {$sum + $value}}]
    }
    if {$count == 0} continue
    lassign [lmap sum $sums {expr {$sum / $count}}] routed_length estimate_length routed_cap estimate_cap
    puts $file [format "%-12s %5d %14.1f %14.1f %14.2f %14.2f %6.2f" $low-$high $count \
        $routed_length $estimate_length $routed_cap $estimate_cap [expr {$routed_cap > 0 ? $estimate_cap / $routed_cap : 0}]]
}
close $file
puts "correlation: nets of the routed paths by routed length:"
puts [string trimright [read [set file [open $bin_report]]]]
close $file
set by_magnitude [lsort -real -decreasing -index end [lmap row $rows {list {*}$row [expr {abs([lindex $row 4])}]}]]
set detail [file join $correlation_dir paths.txt]
set file [open $detail w]
foreach row [lrange $by_magnitude 0 [expr {$detail_count - 1}]] {
    lassign $row rank name routed estimated difference
    lassign [same_path [lindex $routed_rows [expr {$rank - 1}]]] stages labels
    set nets [path_nets $stages]

    puts $file "Endpoint $name: routed $routed ns, estimate $estimated ns (own worst path),\
        same path [dict get $labels slack] ns, routed less estimated $difference ns"
    set routed_stages [dict get $stages_routed $name]
    set routed_labels {}
    foreach stage $routed_stages {
        if {[dict get $stage edge] eq ""} {
            dict set routed_labels [dict get $stage pin] [dict get $stage delay_ns]
        }
    }
    foreach label {launch capture {clock reconvergence pessimism} {library setup time} {library recovery time}} {
        if {[dict exists $labels $label]} {
            puts $file [format "  %-32s routed %8s estimate %8s" $label [dict get $routed_labels $label] [dict get $labels $label]]
        }
    }
    puts $file [format "  %-60s %-14s %6s %6s %7s %7s %7s %7s" pin cell "fanout" load routed estimate slew_r slew_e]
    set index 0
    foreach stage $stages {
        set routed_stage [lindex [lsearch -all -inline -exact -index 1 [lmap item $routed_stages {dict values $item}] [dict get $stage pin]] 0]
        lassign $routed_stage - - - - - routed_load routed_slew routed_delay
        puts $file [format "  %-60s %-14s %6s %6s %7s %7s %7s %7s" [dict get $stage pin] [dict get $stage cell] \
            [dict get $stage fanout] $routed_load $routed_delay [dict get $stage delay] $routed_slew [dict get $stage slew]]
        if {[dict get $stage fanout] ne ""} {
            set net [lindex $nets $index]
            incr index
            foreach {label values} [list routed [dict values [dict get $routed_nets $net]] estimate [dict get $estimate_nets $net]] {
                puts $file [format "      %-8s %s" $label [join [lmap key [lrange $net_header 1 end] value [lrange $values 1 end] {string cat $key=$value}] " "]]
            }
        }
    }
    puts $file ""
}
close $file
puts "correlation: wrote $detail"

puts "correlation: done"
