name,figure,value
coho_acq,bench_bin_cycles,10930
coho_acq,bench_bin_end_ns,939047
coho_acq,bench_busy_end_ns,1.21678e+06
coho_acq,bench_busy_start_ns,846470
coho_acq,bench_idle_end_ns,6448
coho_acq,bench_idle_start_ns,1448
coho_acq,bench_lanes,1
coho_acq,bin_cycles_times_lanes,10930
coho_acq,cell_area_um2,789556
coho_acq,core_area_um2,3.43192e+06
coho_acq,die_area_um2,3.5965e+06
coho_acq,excepted_endpoints,2373
coho_acq,exceptions,15
coho_acq,hold_slack_ns,0.050353
coho_acq,max_delays_ns,8
coho_acq,period_ns,8.47
coho_acq,power_mw,46.4933
coho_acq,setup_slack_ns,0.379997
coho_acq,synth_cells,50262
coho_acq,timed_endpoints,22611
coho_acq,wire_length_um,3.07846e+06
coho_acq_125,bench_bin_cycles,10930
coho_acq_125,bench_bin_end_ns,933861
coho_acq_125,bench_busy_end_ns,1.19618e+06
coho_acq_125,bench_busy_start_ns,846421
coho_acq_125,bench_idle_end_ns,6392
coho_acq_125,bench_idle_start_ns,1392
coho_acq_125,bench_lanes,1
coho_acq_125,bin_cycles_times_lanes,10930
coho_acq_125,cell_area_um2,799016
coho_acq_125,core_area_um2,3.43192e+06
coho_acq_125,die_area_um2,3.5965e+06
coho_acq_125,excepted_endpoints,2365
coho_acq_125,exceptions,15
coho_acq_125,hold_slack_ns,0.04524
coho_acq_125,max_delays_ns,8
coho_acq_125,period_ns,8
coho_acq_125,power_mw,49.9304
coho_acq_125,setup_slack_ns,0.032111
coho_acq_125,synth_cells,50262
coho_acq_125,timed_endpoints,22607
coho_acq_125,wire_length_um,3.27241e+06
coho_acq_eco,bench_bin_cycles,10930
coho_acq_eco,bench_bin_end_ns,939047
coho_acq_eco,bench_busy_end_ns,1.21678e+06
coho_acq_eco,bench_busy_start_ns,846470
coho_acq_eco,bench_idle_end_ns,6448
coho_acq_eco,bench_idle_start_ns,1448
coho_acq_eco,bench_lanes,1
coho_acq_eco,bin_cycles_times_lanes,10930
coho_acq_eco,cell_area_um2,793379
coho_acq_eco,core_area_um2,3.43192e+06
coho_acq_eco,die_area_um2,3.5965e+06
coho_acq_eco,excepted_endpoints,2373
coho_acq_eco,exceptions,15
coho_acq_eco,hold_slack_ns,0.050353
coho_acq_eco,max_delays_ns,8
coho_acq_eco,period_ns,8.47
coho_acq_eco,power_mw,46.4941
coho_acq_eco,setup_slack_ns,0.379965
coho_acq_eco,synth_cells,50262
coho_acq_eco,timed_endpoints,22611
coho_acq_eco,wire_length_um,3.13196e+06
