name,figure,value
isu,bench_accepted_per_kcycle,1000
isu,bench_merges_per_kcycle,1000
isu,bench_snoop_latency_cycles,5
isu,bench_stashes_long_trip_per_kcycle,95
isu,bench_stashes_mixed_per_kcycle,96
isu,bench_stashes_per_kcycle,500
isu,cell_area_um2,10414.9
isu,core_area_um2,43782
isu,die_area_um2,45713.5
isu,excepted_endpoints,63
isu,exceptions,19
isu,hold_slack_ns,-0.085594
isu,max_delays_ns,11.25
isu,period_ns,1.25
isu,power_mw,109.548
isu,setup_slack_ns,-0.052094
isu,synth_cells,55538
isu,timed_endpoints,57229
isu,wire_length_um,836547
