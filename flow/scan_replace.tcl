# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan_replace: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# Map each flop to its scan twin
# A flop whose inverted output is used keeps it on sg13g2_sdfrbp.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbp_2 sg13g2_sdfrbpq_2
}
set scan_twin_inverted {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Collect the flops
# The reset synchronizer keeps plain flops, so that no chain passes
# through its first stage.
set flops {}
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    if {[regexp {^u_reset_sync[./]} [$inst getName]]} {
        incr kept
        continue
    }
    lappend flops $inst
}

# Replace each flop, keeping its name and connections
set replaced 0
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set twin [dict get $scan_twin $master_name]
    if {[dict exists $connections Q_N] && [dict exists $scan_twin_inverted $master_name]} {
        set twin [dict get $scan_twin_inverted $master_name]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {terminal net} $connections {
        [$scan_flop findITerm $terminal] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced flops replaced, $kept reset synchronizer flops kept"
if {$replaced == 0} {
    error "scan_replace: no flops found to replace"
}
