# Constraints with a planted fault

source constraints/inconnu_fm.sdc

# Name a port that the design does not have
set_input_delay -clock clk 1.0 [get_ports hit_strobe]

# Leave hit_ready without an output delay
unset_output_delay -clock clk [get_ports hit_ready]
