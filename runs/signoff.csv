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
ksb,bench_steady_end_ns,9543
ksb,bench_steady_start_ns,655
ksb,cell_area_um2,20128.3
ksb,core_area_um2,29857.2
ksb,die_area_um2,30800.2
ksb,excepted_endpoints,1228
ksb,exceptions,23
ksb,hold_slack_ns,0.015133
ksb,max_delays_ns,1.111
ksb,period_ns,1.111
ksb,power_mw,43.9447
ksb,setup_slack_ns,0.025917
ksb,synth_cells,108288
ksb,timed_endpoints,101233
ksb,wire_length_um,844687
ksb_eco1,bench_cycles,14823
ksb_eco1,bench_intake_per_kcycle,1000
ksb_eco1,bench_intake_per_kcycle_all_links,1000
ksb_eco1,bench_parked_release_latency_max,5
ksb_eco1,bench_release_latency_max,8
ksb_eco1,bench_retire_per_kcycle,1000
ksb_eco1,bench_retire_per_kcycle_all_links,1000
ksb_eco1,bench_same_word_per_kcycle,1000
ksb_eco1,bench_squash_per_kcycle,685
ksb_eco1,bench_squash_per_kcycle_all_links,500
ksb_eco1,bench_squash_sweep_per_kcycle,580
ksb_eco1,bench_steady_end_ns,9543
ksb_eco1,bench_steady_start_ns,655
ksb_eco1,cell_area_um2,20128.7
ksb_eco1,core_area_um2,29857.2
ksb_eco1,die_area_um2,30800.2
ksb_eco1,excepted_endpoints,1228
ksb_eco1,exceptions,23
ksb_eco1,hold_slack_ns,0.015133
ksb_eco1,max_delays_ns,1.111
ksb_eco1,period_ns,1.111
ksb_eco1,power_mw,43.9541
ksb_eco1,setup_slack_ns,0.030227
ksb_eco1,synth_cells,108288
ksb_eco1,timed_endpoints,101233
ksb_eco1,wire_length_um,844688
