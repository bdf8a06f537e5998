name,figure,value
isu,bench_accepted_per_kcycle,1000
isu,bench_merges_per_kcycle,1000
isu,bench_snoop_latency_cycles,5
isu,bench_stashes_long_trip_per_kcycle,500
isu,bench_stashes_mixed_long_trip_per_kcycle,86
isu,bench_stashes_mixed_per_kcycle,96
isu,bench_stashes_per_kcycle,500
isu,cell_area_um2,17362.4
isu,core_area_um2,54606.2
isu,die_area_um2,56761.7
isu,excepted_endpoints,62
isu,exceptions,18
isu,hold_slack_ns,-0.000411
isu,max_delays_ns,1.25
isu,period_ns,1.25
isu,power_mw,122.753
isu,setup_slack_ns,0.005092
isu,synth_cells,104558
isu,timed_endpoints,77569
isu,wire_length_um,1.4384e+06
