name,figure,value
inconnu_fm,bench_channel_slices,16
inconnu_fm,bench_cycles,8695
inconnu_fm,bench_idle_end_ns,22735
inconnu_fm,bench_idle_start_ns,919
inconnu_fm,bench_pairs_per_kcycle,497
inconnu_fm,bench_quarter_end_ns,54129
inconnu_fm,bench_quarter_start_ns,18038
inconnu_fm,bench_workload_end_ns,57750
inconnu_fm,bench_workload_start_ns,20983
inconnu_fm,cell_area_um2,1.26921e+06
inconnu_fm,core_area_um2,2.64793e+06
inconnu_fm,die_area_um2,2.72108e+06
inconnu_fm,excepted_endpoints,20996
inconnu_fm,exceptions,7
inconnu_fm,hold_slack_ns,0.029451
inconnu_fm,max_delays_ns,47.272
inconnu_fm,pair_rate_per_kcycle_at_32_slices,994
inconnu_fm,period_ns,7.272
inconnu_fm,power_mw,63.2647
inconnu_fm,setup_slack_ns,0.112022
inconnu_fm,synth_cells,51804
inconnu_fm,timed_endpoints,79563
inconnu_fm,wire_length_um,6.45306e+06
