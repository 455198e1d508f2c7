# Global-route estimate for correlation

# Write the global-route parasitics of the final global-route netlist
# The routed database is extracted later, and a comparison net by net
# shows where the estimate and the detailed route part. This SPEF holds
# the wires alone: it leaves out the pins' capacitance (65.5 of 1,198 pF
# on run r24), which the estimate that the repair acted on counts, so
# scripts/correlation.tcl recomputes that estimate in the database instead.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
puts "post_grt: global-route parasitics written to 5_1_grt_estimate.spef"
