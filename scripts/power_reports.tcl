# Power reports by group

foreach name {POWER_WORK POWER_DIR POWER_DB POWER_LOADS POWER_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_reports: FAIL, $name is not set"
        exit 1
    }
}
set work $::env(POWER_WORK)

proc read_file {path} {
    if {![file readable $path]} {
        puts "power_reports: FAIL, cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Name the corner from the cell library
set corner ""
foreach lib $::env(POWER_LIBS) {
    if {[regexp {sg13g2_stdcell_(\w+?)_(\d)p(\d+)V_(m?\d+)C} [file tail $lib] -> process volts fraction temperature]} {
        set corner [format "%s, %s.%s V, %s C" [string map {typ typical} $process] $volts $fraction [string map {m -} $temperature]]
    }
}
if {$corner eq ""} {
    puts "power_reports: FAIL, no standard-cell library in POWER_LIBS"
    exit 1
}
set sram_corner [expr {[regexp {_typ_} $::env(POWER_LIBS)] ? "typical view" : "view of the same corner"}]
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set parasitics "$::env(POWER_SPEF), extracted from the routed database"
} else {
    set parasitics "placement estimate (not routed), an estimate"
}

# Read the groups of each load's analysis, in mW
set groups {}
set windows {}
foreach line [split [read_file $::env(POWER_LOADS)] "\n"] {
    if {![regexp {^([a-z]+)\s+(\S+)\s+(\S+)$} $line -> load run window]} continue
    set report [file join $work $load.window.power.rpt]
    foreach row [split [read_file $report] "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $row -> group watts]} {
            dict set groups $load $group [expr {1000.0 * $watts}]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $load $group]} {
            puts "power_reports: FAIL, $report has no $group line"
            exit 1
        }
    }
    set log [read_file [file join $work $load.rtl.log]]
    if {![regexp -line "^FIGURE ${window}_start_ns (\\d+)$" $log -> from] ||
        ![regexp -line "^FIGURE ${window}_end_ns (\\d+)$" $log -> to]} {
        puts "power_reports: FAIL, $work/$load.rtl.log gives no $window window"
        exit 1
    }
    set annotation [read_file [file join $work $load.window.annotation.rpt]]
    if {![regexp -line {^saif\s+(\d+)} $annotation -> simulated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
        puts "power_reports: FAIL, cannot read the annotation of $load"
        exit 1
    }
    dict set windows $load [format "test=%s, %d to %d ns, activity on %.1f%% of the pins" \
        $run $from $to [expr {100.0 * $simulated / max(1, $simulated + $missing)}]]
    dict set groups $load Cells [expr {[dict get $groups $load Total] - [dict get $groups $load Macro] - [dict get $groups $load Pad]}]
}
foreach load {full quarter idle} {
    if {![dict exists $groups $load]} {
        puts "power_reports: FAIL, no $load load in $::env(POWER_LOADS)"
        exit 1
    }
}

# Write one report for each load
file mkdir $::env(POWER_DIR)
set full [dict get $groups full Cells]
set limits {full {} quarter 0.40 idle 0.15}
set rows {Clock "Clock tree (buffers and gates)" Sequential "Registers" Combinational "Logic" Cells "Standard cells"
          Macro "SRAMs (estimate)" Total "Total (estimate)"}
set summary {}
foreach load {full quarter idle} {
    set path [file join $::env(POWER_DIR) inconnu_fm_$load.power.rpt]
    set channel [open $path w]
    puts $channel "Inconnu-FM power at $load load"
    puts $channel ""
    puts $channel "Layout      $::env(POWER_DB)"
    puts $channel "Parasitics  $parasitics"
    puts $channel "Corner      $corner (SRAMs: their $sram_corner)"
    puts $channel "Activity    [dict get $windows $load]"
    puts $channel ""
    puts $channel [format "%-32s %10s %8s" Group mW "share"]
    foreach {group label} $rows {
        set value [dict get $groups $load $group]
        puts $channel [format "%-32s %10.3f %7.1f%%" $label $value [expr {100.0 * $value / [dict get $groups $load Total]}]]
    }
    set limit [dict get $limits $load]
    if {$limit ne ""} {
        set ratio [expr {[dict get $groups $load Cells] / $full}]
        set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
        puts $channel ""
        puts $channel [format "Standard cells at %.1f%% of full load, at most %.0f%%: %s" \
            [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $verdict]
        lappend summary [format "%-8s standard cells %8.3f mW, %5.1f%% of full load (at most %.0f%%, %s), SRAMs %.3f mW" \
            $load [dict get $groups $load Cells] [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $verdict [dict get $groups $load Macro]]
    } else {
        lappend summary [format "%-8s standard cells %8.3f mW, SRAMs %.3f mW" $load [dict get $groups $load Cells] [dict get $groups $load Macro]]
    }
    puts $channel ""
    puts $channel "The SRAM figures rest on the SRAMs' Liberty model, so they and the total are estimates."
    puts $channel ""
    puts $channel "Analysis as reported:"
    puts -nonewline $channel [read_file [file join $work $load.window.power.rpt]]
    close $channel
    puts "power_reports: wrote $path"
}
foreach line $summary {
    puts "power_reports: $line"
}
