# Slew, load and wire-length repair

# Repair with the margins of the settings
# A stage may set ::repair_slew_margin to repair slew to a tighter limit
# than the settings' margin (global routing does, see global_route.tcl).
proc ::repair_design_helper {} {
    set slew_margin $::env(SLEW_MARGIN)
    if {[info exists ::repair_slew_margin]} {
        set slew_margin $::repair_slew_margin
    }
    puts "Perform buffer insertion and gate resizing, slew margin $slew_margin%..."
    log_cmd repair_design -verbose -match_cell_footprint \
        -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
}

# Remove rebuffer chains
# The setup repair can string dozens of single-load rebuffers along one
# path without gaining slack. In run r33 it left 48 in front of
# u_scorer.looked_up_head after the tree, 5.5 ns, and the path read
# -0.98 ns, +0.20 ns without them. Chains of four or more go whole.
proc ::rebuffer_chain_next {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![::is_rebuffer [lindex $loads 0]]} {
        return ""
    }
    return [lindex $loads 0]
}

proc ::is_rebuffer {inst} {
    return [expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc ::remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set followed {}
    foreach inst [$block getInsts] {
        if {![::is_rebuffer $inst]} continue
        set next [::rebuffer_chain_next $inst]
        if {$next ne ""} {
            dict set followed [$next getName] 1
        }
    }
    set names {}
    set lengths {}
    foreach inst [$block getInsts] {
        if {![::is_rebuffer $inst] || [dict exists $followed [$inst getName]]} continue
        set chain [list [$inst getName]]
        set next [::rebuffer_chain_next $inst]
        while {$next ne ""} {
            lappend chain [$next getName]
            set next [::rebuffer_chain_next $next]
        }
        if {[llength $chain] >= 4} {
            lappend names {*}$chain
            lappend lengths [llength $chain]
        }
    }
    puts "remove_rebuffer_chains: [llength $lengths] chains of four or more rebuffers ([join $lengths {, }])"
    # remove_buffers strips every buffer when given none
    if {[llength $names] > 0} {
        remove_buffers {*}[lmap name $names {get_cells $name}]
    }
}
