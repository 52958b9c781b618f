name,figure,value
rake_branch,bench_cycles_per_chip,4
rake_branch,bench_idle_from_ns,37256.2
rake_branch,bench_idle_to_ns,67961.2
rake_branch,bench_latency_edges,1041
rake_branch,bench_load_from_ns,31391.2
rake_branch,bench_load_to_ns,115871
rake_branch,cell_area_um2,501377
rake_branch,core_area_um2,1.23675e+06
rake_branch,die_area_um2,1.28646e+06
rake_branch,excepted_endpoints,0
rake_branch,exceptions,6
rake_branch,hold_slack_ns,0.051741
rake_branch,period_ns,7.5
rake_branch,power_mw,69.046
rake_branch,setup_slack_ns,0.214915
rake_branch,synth_cells,26972
rake_branch,timed_endpoints,15926
rake_branch,wire_length_um,1.2924e+06
rake_top,bench_cycles_per_chip,4
rake_top,bench_idle_from_ns,37256.2
rake_top,bench_idle_to_ns,67961.2
rake_top,bench_latency_edges,1041
rake_top,bench_load_from_ns,31391.2
rake_top,bench_load_to_ns,115871
rake_top,cell_area_um2,217955
rake_top,core_area_um2,5.61493e+06
rake_top,die_area_um2,5.80322e+06
rake_top,excepted_endpoints,804
rake_top,exceptions,12
rake_top,hold_slack_ns,0.07907
rake_top,max_delays_ns,7.5
rake_top,period_ns,7.5
rake_top,power_mw,295.964
rake_top,setup_slack_ns,0.115343
rake_top,synth_cells,10821
rake_top,timed_endpoints,7784
rake_top,wire_length_um,842971
