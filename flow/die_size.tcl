# Die size from the synthesized netlist

# Sum the synthesized area
# Buffers are left out because the floorplan step removes the ones that
# synthesis inserted, and the plan sizes the die on logic and SRAMs alone.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set buffer_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        incr buffer_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "die_size: standard cells %.0f um2 (%d buffers left out), SRAMs %.0f um2" \
    $cell_area $buffer_count $macro_area]
if {$cell_area <= 0.0 || $macro_area <= 0.0} {
    error "die_size: no standard cells or no SRAMs in the netlist"
}

# Take the outline fixed at RTL freeze
# The die is the locked outline (2,086.56 x 1,304.10 um, 52% starting
# utilization at 1.6:1 for the frozen netlist), so that a later netlist
# change moves the utilization and not the outline. The margins are whole
# sites in x and whole rows in y, which keeps the rows and the cell pins
# on the 0.48 x 0.42 um routing grid.
set target_utilization 0.52
set die_width 2086.56
set die_height 1304.10
set margin_x [expr {21 * 0.48}]
set margin_y [expr {3 * 3.78}]
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die_size: die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um, starting utilization %.2f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * $starting_utilization}]]

# Record the sizing in the database for the floorplan check
foreach {name value} [list \
    fm_cell_area_um2 $cell_area \
    fm_macro_area_um2 $macro_area \
    fm_core_area_um2 [expr {$core_width * $core_height}] \
    fm_target_utilization $target_utilization] {
    odb::dbDoubleProperty_create $block $name $value
}
