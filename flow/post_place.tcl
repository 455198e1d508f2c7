# Setup repair after detailed placement

# Estimate wires and vias as the extraction does
source [file join [file dirname [info script]] via_rc.tcl]
via_rc_from_lef
layer_rc_from_extraction

# Repair setup against placement parasitics
# The placed timing is judged after sizing, so the fanout chains that
# repair_design built from small buffers are resized here. Hold repair
# waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
