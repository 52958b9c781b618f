name,figure,value
rake_branch,cell_area_um2,492655
rake_branch,core_area_um2,1.28874e+06
rake_branch,die_area_um2,1.33948e+06
rake_branch,excepted_endpoints,0
rake_branch,exceptions,6
rake_branch,hold_slack_ns,0.019116
rake_branch,period_ns,7.5
rake_branch,power_mw,65.172
rake_branch,setup_slack_ns,0.021193
rake_branch,timed_endpoints,15926
rake_branch,wire_length_um,1.31353e+06
rake_top,cell_area_um2,207359
rake_top,core_area_um2,5.82565e+06
rake_top,die_area_um2,6.01745e+06
rake_top,excepted_endpoints,800
rake_top,exceptions,12
rake_top,hold_slack_ns,0.025088
rake_top,max_delays_ns,7.5
rake_top,period_ns,7.5
rake_top,power_mw,279.614
rake_top,setup_slack_ns,0.336968
rake_top,timed_endpoints,7692
rake_top,wire_length_um,882430
