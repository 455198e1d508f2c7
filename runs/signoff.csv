name,figure,value
inconnu_fm,bench_channel_slices,16
inconnu_fm,bench_cycles,6342
inconnu_fm,bench_idle_end_ns,22735
inconnu_fm,bench_idle_start_ns,919
inconnu_fm,bench_pairs_per_kcycle,492
inconnu_fm,bench_quarter_end_ns,21026
inconnu_fm,bench_quarter_start_ns,1545
inconnu_fm,bench_workload_end_ns,45755
inconnu_fm,bench_workload_start_ns,9068
inconnu_fm,cell_area_um2,1.24389e+06
inconnu_fm,core_area_um2,2.64793e+06
inconnu_fm,die_area_um2,2.72108e+06
inconnu_fm,excepted_endpoints,21574
inconnu_fm,exceptions,5
inconnu_fm,hold_slack_ns,0.02123
inconnu_fm,max_delays_ns,47.272
inconnu_fm,pair_rate_per_kcycle_at_32_slices,984
inconnu_fm,period_ns,7.272
inconnu_fm,power_mw,65.6634
inconnu_fm,setup_slack_ns,0.217756
inconnu_fm,synth_cells,51075
inconnu_fm,timed_endpoints,79978
inconnu_fm,wire_length_um,5.70476e+06
