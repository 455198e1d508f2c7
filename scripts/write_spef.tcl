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
# The kit's flow has one set of extraction rules. The slow corner takes
# the capacitance 12% above nominal and the fast corner 12% below, as the
# corners that sign-off times, by the SPEF's capacitance unit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal [file join $::env(VIEW_DIR) inconnu_fm_nominal.spef]
write_spef $nominal
foreach {corner unit} {slow 1.12 fast 0.88} {
    set file [file join $::env(VIEW_DIR) inconnu_fm_$corner.spef]
    set input [open $nominal]
    set output [open $file w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $unit PF"
            set scaled 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
        puts "write_spef: no *C_UNIT 1 PF line in $nominal"
        exit 1
    }
    puts "write_spef: wrote $file, [file size $file] bytes, capacitance unit $unit pF"
}
file delete $nominal
