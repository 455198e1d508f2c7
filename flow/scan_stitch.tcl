# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster sg13g2_buf_2]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: only $flop_count scan flops"
}

proc pin_y {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove the tie and buffers left driving a net with no load
proc remove_dead_drivers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_tie* $master_name]} {
            error "scan_stitch: [$net getName] was driven by $master_name [$inst getName]"
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_drivers $input }
}

# Pair each band of flops with a scan port pair
# The flops are split into eight bands of equal count from the south, and
# band k takes the k-th scan pair from the south on the west edge.
set pairs {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend pairs [list $k [expr {([pin_y "scan_in\[$k\]"] + [pin_y "scan_out\[$k\]"]) / 2.0}]]
}
set pairs [lsort -real -index 1 $pairs]
set by_height [lsort -real -index 2 $flops]

# Stitch each band as a snake of strips about 40 um tall
# An even number of strips makes every chain start and end at the west
# edge, where its ports are.
set start 0
for {set band 0} {$band < $chain_count} {incr band} {
    set chain [lindex $pairs $band 0]
    set length [expr {$flop_count / $chain_count + ($band < $flop_count % $chain_count ? 1 : 0)}]
    set members [lrange $by_height $start [expr {$start + $length - 1}]]
    incr start $length

    set band_height [expr {[lindex $members end 2] - [lindex $members 0 2]}]
    set strip_count [expr {2 * max(1, round($band_height / 80.0))}]
    if {[pin_y "scan_in\[$chain\]"] > [pin_y "scan_out\[$chain\]"]} {
        set members [lreverse $members]
    }
    set ordered {}
    set strip_start 0
    for {set strip 0} {$strip < $strip_count} {incr strip} {
        set strip_length [expr {$length / $strip_count + ($strip < $length % $strip_count ? 1 : 0)}]
        set strip_members [lrange $members $strip_start [expr {$strip_start + $strip_length - 1}]]
        incr strip_start $strip_length
        set strip_members [lsort -real -index 1 $strip_members]
        if {$strip % 2} {
            set strip_members [lreverse $strip_members]
        }
        lappend ordered {*}$strip_members
    }

    # Buffer the scan input port into the chain
    set head_inst [lindex $ordered 0 0]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { error "scan_stitch: scan_in\[$chain\] already drives [[$iterm getInst] getName]" }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
    $buffer setLocation {*}[$head_inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
    [$buffer findITerm X] connect $previous

    # Link the flops
    foreach member $ordered {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $previous
        set previous [first_net [$inst findITerm Q] "scan_chain_${chain}_[$inst getId]"]
    }

    # Free the scan output port from its constant driver
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    remove_dead_drivers $old_net
    if {[$block findNet "scan_out\[$chain\]"] eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    } else {
        set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    }
    $port connect $port_net

    # Buffer the chain tail onto the scan output port
    set tail_inst [lindex $ordered end 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    $buffer setLocation {*}[$tail_inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net

    puts [format "scan_stitch: chain %d has %d flops in %d strips from y %.0f to %.0f um" \
        $chain $length $strip_count [lindex $members 0 2] [lindex $members end 2]]
}
global_connect
