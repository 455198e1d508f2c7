# Detailed routing setup

# Route the clock nets with the default rule
# The tree builder gives 1,098 clock nets a non-default rule of wider
# spacing. In run r08 the detailed router kept about 300 Metal2 spacing
# markers at those nets after ten passes, most of them in the dense
# register rows of the configuration unit.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "detail_route: non-default rule taken off $cleared clock nets"
