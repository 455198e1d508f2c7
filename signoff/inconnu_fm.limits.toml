# Inconnu-FM optical flash matcher: the specification's limits for the flat hard macro
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

# Setup at the slow corner, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# One clock, two modes
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# West: hits
[[timing.port]]
name = ["hit_valid", "hit_data", "hit_ready"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# South: clusters and configuration
[[timing.port]]
name = ["clu_valid", "clu_data", "clu_ready"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# South: trigger-primitive bus in
[[timing.port]]
name = ["tp_in_valid", "tp_in_data"]
modes = ["func"]
input_ns = [0.0, 3.6]

# North: ready input of the match stream
[[timing.port]]
name = ["match_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]

# North: match records and configuration read responses
[[timing.port]]
name = ["match_valid", "match_data"]
modes = ["func"]
output_ns = [0.0, 2.9]

# North: trigger-primitive bus out
[[timing.port]]
name = ["tp_out_valid", "tp_out_data"]
modes = ["func"]
output_ns = [0.0, 3.6]

# West: scan ports in functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Scan shift at 25 MHz: every port against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

# Sustained pair rate, scaled to 32 channel slices
[[goal]]
figure = "pair_rate_per_kcycle_at_32_slices"
value = "bench_pairs_per_kcycle * 32 / bench_channel_slices"
min = 950

# Outline at 52% starting utilization and 1.6:1, fixed at RTL freeze
# (2,086.56 x 1,304.10 um from the frozen netlist)
[[goal]]
figure = "die_area_um2"
max = 2722000
