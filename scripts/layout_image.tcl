# Layout picture

foreach name {IMAGE_DB IMAGE_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "layout_image: set $name"
        exit 1
    }
}
puts "layout_image: reading $::env(IMAGE_DB)"
read_db $::env(IMAGE_DB)

# Draw the SRAMs, bus regions, pins and the cell density
# The display controls exist only in the GUI, so the drawing runs there.
# A density map instead of the cells themselves keeps the file small.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/Pads/*" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 40
    gui::set_heatmap Placement GridY 40
    gui::set_heatmap Placement ShowLegend 1
    gui::fit
    set die [[ord::get_db_block] getDieArea]
    save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 900.0}] $::env(IMAGE_FILE)
}
gui::show draw_picture false

# Keep the picture small enough for the README
set size [file size $::env(IMAGE_FILE)]
puts "layout_image: wrote $::env(IMAGE_FILE), $size bytes"
if {$size > 200000} {
    puts "layout_image: the picture is over 200 KB"
    exit 1
}
