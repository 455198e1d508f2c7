# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# Find the banks by master and instance name
# Flash bank k is u_flash_store/u_bank_k and visibility bank k is
# u_vis_table/u_bank_k, whatever the separator of the flat names.
set kinds {
    flash RM_IHPSG13_1P_64x64_c2_bm_bist {u_flash_store[./]u_bank_([0-3])[./]}
    vis RM_IHPSG13_1P_256x64_c2_bm_bist {u_vis_table[./]u_bank_([0-3])[./]}
}
set banks {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    foreach {kind master pattern} $kinds {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
            if {[dict exists $banks $kind$index]} {
                error "macros: two instances for $kind bank $index"
            }
            dict set banks $kind$index $inst
        }
    }
}
if {[dict size $banks] != 8 || $macro_count != 8} {
    error "macros: expected 4 flash and 4 visibility banks, found [dict keys $banks] among $macro_count macros"
}
set flash_height [ord::dbu_to_microns [[[dict get $banks flash0] getMaster] getHeight]]
set vis_height [ord::dbu_to_microns [[[dict get $banks vis0] getMaster] getHeight]]
set macro_width [ord::dbu_to_microns [[[dict get $banks flash0] getMaster] getWidth]]

# Keep-outs
# Rows stop MACRO_PLACE_HALO short of every bank (20 um at the short edges,
# 10 um at the long ones), and the pin edge keeps a deeper channel free of
# cells (SRAM_PIN_KEEPOUT) for the 340 signal pins of each bank.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pin_keepout $::env(SRAM_PIN_KEEPOUT)

# Columns
# Banks 0 and 2 form the west column and banks 1 and 3 the east one. The
# channel between them is two short-edge halos wide, so it holds no row,
# and the east corridor keeps room for the 257 bus wires and the bus stages.
set channel [expr {2 * $halo_x}]
set corridor 140.0
set west_x [expr {$core_x1 - $corridor - 2 * $macro_width - $channel}]
set east_x [expr {$west_x + $macro_width + $channel}]
set west_strip [expr {$west_x - $core_x0}]
puts [format "macros: west strip %.1f um, channel %.1f um, corridor %.1f um" $west_strip $channel $corridor]
if {$west_strip < $halo_x + 60.0} {
    error [format "macros: the west strip is only %.1f um wide; the die is too narrow" $west_strip]
}

# Rows
# The height left after the SRAMs is shared by the north strip, band A,
# band B and the south strip. Each first gets the keep-outs of the banks
# that face it and then a share of the rest in proportion to the cells
# planned for it: selector and match output 1,200; each band 9,600 (16
# channel slices, a penalty table copy and half the adder tree); cluster
# queue and configuration 3,400. V0 and V2 sit back to back with a small
# gap, because neither has pins on the facing edge.
set back_gap [expr {4 * $row_height}]
set free [expr {$core_y1 - $core_y0 - 2 * $flash_height - 2 * $vis_height - $back_gap}]
set keepouts [dict create north $halo_y band_a [expr {2 * $pin_keepout}] \
    band_b [expr {2 * $pin_keepout}] south $halo_y]
set weights {north 1200 band_a 9600 band_b 9600 south 3400}
set share [expr {$free - [tcl::mathop::+ {*}[dict values $keepouts]]}]
if {$share < 0} {
    error "macros: the core is too short for the SRAM rows and their keep-outs"
}
set total_weight [tcl::mathop::+ {*}[dict values $weights]]
foreach name [dict keys $weights] {
    dict set height $name [expr {[dict get $keepouts $name] + $share * [dict get $weights $name] / $total_weight}]
}

proc snap_row {y} {
    upvar 1 core_y0 core_y0 row_height row_height
    return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

set flash_north_y [snap_row [expr {$core_y1 - [dict get $height north] - $flash_height}]]
set vis_north_y [snap_row [expr {$flash_north_y - [dict get $height band_a] - $vis_height}]]
set vis_south_y [snap_row [expr {$vis_north_y - $back_gap - $vis_height}]]
set flash_south_y [snap_row [expr {$vis_south_y - [dict get $height band_b] - $flash_height}]]
puts [format "macros: north strip %.1f, band A %.1f, band B %.1f, south strip %.1f um" \
    [expr {$core_y1 - $flash_north_y - $flash_height}] \
    [expr {$flash_north_y - $vis_north_y - $vis_height}] \
    [expr {$vis_south_y - $flash_south_y - $flash_height}] \
    [expr {$flash_south_y - $core_y0}]]

# Place the banks, pins facing their band
# The SRAM pins lie on the bottom edge in R0, so R0 faces down and MX up.
set placement [list \
    flash0 $west_x $flash_north_y R0 \
    flash1 $east_x $flash_north_y R0 \
    vis0 $west_x $vis_north_y MX \
    vis1 $east_x $vis_north_y MX \
    vis2 $west_x $vis_south_y R0 \
    vis3 $east_x $vis_south_y R0 \
    flash2 $west_x $flash_south_y MX \
    flash3 $east_x $flash_south_y MX]
foreach {bank x y orientation} $placement {
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
