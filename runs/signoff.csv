name,figure,value
sftd,bench_fwd_latency_cycles,5
sftd,bench_fwd_latency_spread_cycles,0
sftd,bench_mbist_cycles,4918
sftd,bench_peak_from_ns,163618
sftd,bench_peak_to_ns,163694
sftd,bench_search_load_pct,54.62
sftd,cell_area_um2,13096.6
sftd,core_area_um2,37940.1
sftd,die_area_um2,39676.4
sftd,excepted_endpoints,12740
sftd,exceptions,29
sftd,hold_slack_ns,0.004588
sftd,max_delays_ns,30.7407
sftd,period_ns,0.7407
sftd,power_mw,126.152
sftd,setup_slack_ns,0.095595
sftd,synth_cells,76817
sftd,timed_endpoints,133042
sftd,wire_length_um,649295
sftd_1500,bench_fwd_latency_cycles,5
sftd_1500,bench_fwd_latency_spread_cycles,0
sftd_1500,bench_mbist_cycles,5466
sftd_1500,bench_peak_from_ns,164522
sftd_1500,bench_peak_to_ns,164590
sftd_1500,bench_search_load_pct,49.16
sftd_1500,cell_area_um2,13096.6
sftd_1500,core_area_um2,37940.1
sftd_1500,die_area_um2,39676.4
sftd_1500,excepted_endpoints,12740
sftd_1500,exceptions,29
sftd_1500,hold_slack_ns,0.004588
sftd_1500,max_delays_ns,30.6667
sftd_1500,period_ns,0.6667
sftd_1500,power_mw,134.343
sftd_1500,setup_slack_ns,0.021595
sftd_1500,synth_cells,76817
sftd_1500,timed_endpoints,133042
sftd_1500,wire_length_um,649295
sftd_1500_eco,bench_fwd_latency_cycles,5
sftd_1500_eco,bench_fwd_latency_spread_cycles,0
sftd_1500_eco,bench_mbist_cycles,5466
sftd_1500_eco,bench_peak_from_ns,164522
sftd_1500_eco,bench_peak_to_ns,164590
sftd_1500_eco,bench_search_load_pct,49.16
sftd_1500_eco,cell_area_um2,13051.9
sftd_1500_eco,core_area_um2,37940.1
sftd_1500_eco,die_area_um2,39676.4
sftd_1500_eco,excepted_endpoints,12732
sftd_1500_eco,exceptions,29
sftd_1500_eco,hold_slack_ns,0.009375
sftd_1500_eco,max_delays_ns,30.6667
sftd_1500_eco,period_ns,0.6667
sftd_1500_eco,power_mw,135.492
sftd_1500_eco,setup_slack_ns,0.012586
sftd_1500_eco,synth_cells,76106
sftd_1500_eco,timed_endpoints,132946
sftd_1500_eco,wire_length_um,625551
sftd_eco,bench_fwd_latency_cycles,5
sftd_eco,bench_fwd_latency_spread_cycles,0
sftd_eco,bench_mbist_cycles,4918
sftd_eco,bench_peak_from_ns,163618
sftd_eco,bench_peak_to_ns,163694
sftd_eco,bench_search_load_pct,54.62
sftd_eco,cell_area_um2,13051.9
sftd_eco,core_area_um2,37940.1
sftd_eco,die_area_um2,39676.4
sftd_eco,excepted_endpoints,12732
sftd_eco,exceptions,29
sftd_eco,hold_slack_ns,0.009375
sftd_eco,max_delays_ns,30.7407
sftd_eco,period_ns,0.7407
sftd_eco,power_mw,127.174
sftd_eco,setup_slack_ns,0.086586
sftd_eco,synth_cells,76106
sftd_eco,timed_endpoints,132946
sftd_eco,wire_length_um,625551
