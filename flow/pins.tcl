# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_count 0

# Place one pin on an edge
# Positions are whole tracks from the die origin: Metal3 (horizontal)
# serves the west edge and Metal2 (vertical) the north and south edges.
proc place_edge_pin {name edge position} {
    upvar 1 die_height die_height pin_count pin_count
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pins: port $name is not in the netlist"
    }
    switch $edge {
        west {
            set y [expr {round($position / 0.42) * 0.42}]
            place_pin -pin_name $name -layer Metal3 -location [list 0 $y] \
                -pin_size {1.0 0.2} -force_to_die_boundary
        }
        south {
            set x [expr {round($position / 0.48) * 0.48}]
            place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
                -pin_size {0.2 1.0} -force_to_die_boundary
        }
        north {
            set x [expr {round($position / 0.48) * 0.48}]
            place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] \
                -pin_size {0.2 1.0} -force_to_die_boundary
        }
    }
    incr pin_count
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# West edge: hit input, clock, reset and test controls
# clk sits at mid-height, where the west strip meets both bands, and the
# hit bus runs north from it.
set west_group [concat test_mode scan_en rst_n clk hit_ready hit_valid [bus_bits hit_data 64]]
set west_pitch 2.52
set west_low [expr {$die_height / 2.0 - 3.5 * $west_pitch}]
set west_high [expr {$west_low + [llength $west_group] * $west_pitch}]
set position $west_low
foreach name $west_group {
    place_edge_pin $name west $position
    set position [expr {$position + $west_pitch}]
}

# West edge: one scan pair in each eighth of the height
# Chain k is stitched through the k-th eighth of the flops from the south,
# so its pins sit at that eighth unless the hit group is in the way.
for {set k 0} {$k < 8} {incr k} {
    set centre [expr {($k + 0.5) * $die_height / 8.0}]
    if {$centre > $west_low - 10.0 && $centre < $west_high + 10.0} {
        set centre [expr {$centre < $die_height / 2.0 ? $west_low - 10.0 : $west_high + 10.0}]
    }
    place_edge_pin "scan_in\[$k\]" west [expr {$centre - 1.26}]
    place_edge_pin "scan_out\[$k\]" west [expr {$centre + 1.26}]
}

# North and south edges: match and cluster streams on the west half
set stream_pitch 1.92
set stream_centre [expr {0.30 * $die_width}]
foreach {edge group} [list \
    north [concat match_ready match_valid [bus_bits match_data 64]] \
    south [concat clu_ready clu_valid [bus_bits clu_data 64]]] {
    set position [expr {$stream_centre - [llength $group] * $stream_pitch / 2.0}]
    foreach name $group {
        place_edge_pin $name $edge $position
        set position [expr {$position + $stream_pitch}]
    }
}

# North and south edges: trigger-primitive bus at the east end
# Bit i of tp_out sits right above bit i of tp_in, so each bit runs
# straight up the east corridor. The valids sit in the middle of their
# buses, so that each stage's clock gate lands beside its valid pin and
# amid its flops.
set bus_pitch 0.96
set bus_east_end [expr {$die_width - 20.0}]
foreach {edge group} [list \
    south [concat [lrange [bus_bits tp_in_data 256] 0 127] tp_in_valid [lrange [bus_bits tp_in_data 256] 128 end]] \
    north [concat [lrange [bus_bits tp_out_data 256] 0 127] tp_out_valid [lrange [bus_bits tp_out_data 256] 128 end]]] {
    set position [expr {$bus_east_end - ([llength $group] - 1) * $bus_pitch}]
    foreach name $group {
        place_edge_pin $name $edge $position
        set position [expr {$position + $bus_pitch}]
    }
}

# Check that every port is placed
set port_count [llength [$block getBTerms]]
puts "pins: placed $pin_count of $port_count ports"
if {$pin_count != $port_count} {
    error "pins: $port_count ports in the netlist, $pin_count placed"
}
