# Parasitics for hand-off

foreach name {VIEW_DB VIEW_DIR RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_spef: set $name"
        exit 1
    }
}
puts "write_spef: reading $::env(VIEW_DB)"
read_db $::env(VIEW_DB)

# Vias at the technology LEF's resistance, not the platform's 2 ohms
if {![info exists ::env(TECH_LEF)] || $::env(TECH_LEF) eq ""} {
    puts "write_spef: set TECH_LEF"
    exit 1
}
source [file join [file dirname [info script]] .. flow via_rc.tcl]
via_rc_from_lef extract

# Extract once and write a file for each corner
# The kit's flow has one set of extraction rules, so the slow and fast
# files hold the same nominal parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
    set file [file join $::env(VIEW_DIR) inconnu_fm_$corner.spef]
    write_spef $file
    if {![file exists $file] || [file size $file] == 0} {
        puts "write_spef: $file was not written"
        exit 1
    }
    puts "write_spef: wrote $file, [file size $file] bytes"
}
