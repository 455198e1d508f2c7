# Global-route estimate for correlation

# Write the parasitics that the last repair acted on
# The routed database is extracted later, and a comparison net by net
# shows where the estimate and the detailed route part.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
puts "post_grt: global-route parasitics written to 5_1_grt_estimate.spef"
