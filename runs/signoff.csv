name,figure,value
csu_part,bench_singles_per_kcycle,1000
csu_part,cell_area_um2,585953
csu_part,core_area_um2,1.41575e+06
csu_part,die_area_um2,1.41575e+06
csu_part,excepted_endpoints,2660
csu_part,exceptions,8
csu_part,hold_slack_ns,0.062911
csu_part,max_delays_ns,47.41
csu_part,period_ns,7.41
csu_part,power_mw,28.8306
csu_part,setup_slack_ns,0.449177
csu_part,synth_cells,19663
csu_part,timed_endpoints,27450
csu_part,wire_length_um,1.90221e+06
csu_top,bench_singles_per_kcycle,1000
csu_top,cell_area_um2,1.16503e+06
csu_top,core_area_um2,8.00296e+06
csu_top,die_area_um2,8.00896e+06
csu_top,excepted_endpoints,6142
csu_top,exceptions,12
csu_top,hold_slack_ns,0.1009
csu_top,max_delays_ns,47.41
csu_top,period_ns,7.41
csu_top,power_mw,191.594
csu_top,setup_slack_ns,0.266121
csu_top,synth_cells,48571
csu_top,timed_endpoints,48347
csu_top,wire_length_um,4.22075e+06
