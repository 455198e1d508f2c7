# Timing repair after the clock tree

# Reread the constraints against the built tree
# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners
# Hold repair covers the SRAM address, data and mask pins (about 1 ns at
# the slow corner) and the shift paths, since scan_en is left free here.
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
