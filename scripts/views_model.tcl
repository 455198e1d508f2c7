# Timing model of one mode and corner

foreach name {VIEW_DB VIEW_SPEF VIEW_MODE VIEW_CORNER VIEW_LIBS VIEW_SDC VIEW_DIR VIEW_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views_model: FAIL, $name is not set"
        exit 1
    }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name [expr {$mode eq "func" ? "inconnu_fm_$corner" : "inconnu_fm_${mode}_$corner"}]

# Read the routed layout at this corner alone
# With both corners loaded, the fast model takes the slow corner's
# clock-to-output times and hides hold misses at the chip level.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
puts "views_model: $mode mode, $corner corner, layout $::env(VIEW_DB)"

# Leave the outputs unloaded
# write_timing_model adds the chip's load through the table of each
# output, but it keeps any load that an earlier timing update has reduced
# into the parasitics. Left at 10 fF, the hand-off load would be counted
# twice and every clock-to-output arc would come out late by its delay.
set_load 0 [all_outputs]

# Measure the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set insertion [mean_clock_arrival clk]
if {$insertion <= 0.0} {
    puts "views_model: FAIL, clk reaches the registers ideally, so the database has no clock tree"
    exit 1
}
puts [format "views_model: mean clock arrival at the registers %.3f ns" $insertion]
set channel [open [file join $::env(VIEW_WORK) $name.insertion] w]
puts $channel [format "%.3f" $insertion]
close $channel

# Write the timing model
set model [file join $::env(VIEW_DIR) $name.lib]
write_timing_model -library_name $name -cell_name inconnu_fm $model
if {![file exists $model] || [file size $model] == 0} {
    puts "views_model: FAIL, $model was not written"
    exit 1
}
puts "views_model: wrote $model"

# Write the abstract once
if {![info exists ::env(VIEW_LEF)] || $::env(VIEW_LEF) eq ""} {
    exit 0
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Widen the obstructions to the whole outline
# The abstract's obstructions end at the core's east edge, where no pin
# stands, which would leave a strip inside the outline open to the chip's
# routing.
set die [[ord::get_db_block] getDieArea]
set outline [format "RECT  0 0 %g %g ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set channel [open $::env(VIEW_LEF)]
set text [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    puts "views_model: FAIL, $::env(VIEW_LEF) has no obstructions"
    exit 1
}
set obstructions [string range $text {*}$span]
set widened [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obstructions $outline]
set layers [regexp -all -inline {LAYER (\S+) ;} $widened]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {[lsearch -exact $layers $layer] < 0} {
        puts "views_model: FAIL, $::env(VIEW_LEF) leaves $layer free"
        exit 1
    }
}
if {[lsearch -exact $layers TopMetal2] >= 0} {
    puts "views_model: FAIL, $::env(VIEW_LEF) obstructs TopMetal2, which is the chip's"
    exit 1
}
set channel [open $::env(VIEW_LEF) w]
puts -nonewline $channel [string replace $text {*}$span $widened]
close $channel
puts "views_model: wrote $::env(VIEW_LEF), obstructions on [join [lmap {line layer} $layers {set layer}] {, }]"
