# Clock mends on the routed database

# Delay the clock of registers that miss setup on the routed database
# A register whose launch and capture clocks part at the root carries the
# whole tree's on-chip variation, and the routed tree can add real skew
# on top: in run r38 the fifteen deviation_select registers of channel
# slice 2 were clocked 0.56 ns before expected[1], their launch, at the
# slow corner (0.26 ns of arrival and 0.30 ns of derate), and missed setup
# by up to 0.59 ns. The data path is repaired on estimated wires, which
# the reroute does not follow, while a cell at the register's own clock
# pin adds a short wire. Each register whose setup slack is under
# MARGIN, worst first, gets a buffer or delay cell at its clock
# pin, the smallest that reaches MARGIN, as long as every path that it
# launches keeps MARGIN and every hold check at its inputs keeps
# HOLD_FLOOR at the fast corner; the hold repair that follows restores the
# hold margin. A register that cannot take the first cell is reported.
proc clock_setup_mend {margin hold_floor} {
    set ladder {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    # The first cell's delay at the slow and fast corners, with room to spare
    set first_slow 0.20
    set first_fast 0.12
    set mended 0
    set refused 0
    set judged {}
    while {1} {
        set names {}
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
            lappend names [get_full_name [get_property $path endpoint]]
        }
        set register ""
        foreach name $names {
            set cell [get_cells -of_objects [get_pins $name]]
            if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
            set cell_name [get_full_name $cell]
            if {[dict exists $judged $cell_name]} continue
            set register $cell_name
            break
        }
        if {$register eq ""} break
        dict set judged $register 1
        set clock_pin [get_pins $register/CLK]
        set inputs {}
        foreach pin [get_pins $register/*] {
            if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne [get_full_name $clock_pin]} {
                lappend inputs $pin
            }
        }
        set measure {{inputs register} {
            set setup 1e9
            set hold 1e9
            foreach pin $inputs {
                set setup [expr {min($setup, [get_property $pin slack_max])}]
                set hold [expr {min($hold, [get_property $pin slack_min])}]
            }
            set launched [get_property [get_pins $register/Q] slack_max]
            return [list $setup $hold $launched]
        }}
        lassign [apply $measure $inputs $register] setup hold launched
        if {$hold - $first_fast < $hold_floor || $launched - $first_slow < $margin} {
            puts [format "clock_setup_mend: %s at %.3f ns setup left, hold %.3f ns and launched paths %.3f ns leave no room" \
                $register $setup $hold $launched]
            incr refused
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $clock_pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_setup_mend -net_name clock_setup_mend_net]
        set buffer_name [get_full_name $buffer]
        foreach cell [lrange $ladder 1 end] {
            lassign [apply $measure $inputs $register] setup hold launched
            if {$setup >= $margin} break
            set previous [get_property [get_cells $buffer_name] ref_name]
            replace_cell [get_cells $buffer_name] $cell
            lassign [apply $measure $inputs $register] setup hold launched
            if {$hold < $hold_floor || $launched < $margin} {
                replace_cell [get_cells $buffer_name] $previous
                break
            }
        }
        lassign [apply $measure $inputs $register] setup hold launched
        puts [format "clock_setup_mend: %s behind %s (%s): setup %.3f, hold %.3f, launched paths %.3f ns" \
            $register $buffer_name [get_property [get_cells $buffer_name] ref_name] $setup $hold $launched]
        incr mended
    }
    puts [format "clock_setup_mend: %d registers delayed, %d without room" $mended $refused]
}
