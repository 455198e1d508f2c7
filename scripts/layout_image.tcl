# Layout picture

foreach name {IMAGE_DB IMAGE_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "layout_image: set $name"
        exit 1
    }
}
puts "layout_image: reading $::env(IMAGE_DB)"
read_db $::env(IMAGE_DB)

# Draw the SRAMs, cells, routing and pins
# The display controls exist only in the GUI, so the drawing runs there.
# Only Metal4 and Metal5 are drawn, and no supply wires, so that the
# long wires stay legible and the file small at this scale.
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Layers/Metal5" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Nets/Reset" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/Pads/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    set die [[ord::get_db_block] getDieArea]
    save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 520.0}] $::env(IMAGE_FILE)
}
gui::show draw_picture false

# Keep the picture small enough for the README
set size [file size $::env(IMAGE_FILE)]
puts "layout_image: wrote $::env(IMAGE_FILE), $size bytes"
if {$size > 200000} {
    puts "layout_image: the picture is over 200 KB"
    exit 1
}
