name,figure,value
ksb,bench_cycles,14823
ksb,bench_intake_per_kcycle,1000
ksb,bench_intake_per_kcycle_all_links,1000
ksb,bench_parked_release_latency_max,5
ksb,bench_release_latency_max,8
ksb,bench_retire_per_kcycle,1000
ksb,bench_retire_per_kcycle_all_links,1000
ksb,bench_same_word_per_kcycle,1000
ksb,bench_squash_per_kcycle,685
ksb,bench_squash_per_kcycle_all_links,500
ksb,bench_squash_sweep_per_kcycle,580
ksb,bench_squash_wait_max,52
ksb,bench_steady_end_ns,9543
ksb,bench_steady_start_ns,655
ksb,cell_area_um2,19719.7
ksb,core_area_um2,29857.2
ksb,die_area_um2,30800.2
ksb,excepted_endpoints,1228
ksb,exceptions,23
ksb,hold_slack_ns,0.012162
ksb,max_delays_ns,1.111
ksb,period_ns,1.111
ksb,placed_cells_without_spares,125389
ksb,power_mw,42.4782
ksb,setup_slack_ns,0.034257
ksb,synth_cells,110615
ksb,timed_endpoints,101457
ksb,wire_length_um,813978
