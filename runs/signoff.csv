name,figure,value
sftd,bench_fwd_latency_cycles,5
sftd,bench_fwd_latency_spread_cycles,0
sftd,bench_mbist_cycles,4918
sftd,bench_peak_from_ns,163618
sftd,bench_peak_to_ns,163694
sftd,bench_search_load_pct,54.62
sftd,cell_area_um2,12788.6
sftd,core_area_um2,37940.1
sftd,die_area_um2,39676.4
sftd,excepted_endpoints,12644
sftd,exceptions,29
sftd,hold_slack_ns,0.009038
sftd,max_delays_ns,30.7407
sftd,period_ns,0.7407
sftd,power_mw,170.057
sftd,setup_slack_ns,0.011711
sftd,synth_cells,75101
sftd,timed_endpoints,131822
sftd,wire_length_um,639839
