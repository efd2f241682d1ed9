name,figure,value
csu_part,bench_singles_per_kcycle,1000
csu_part,cell_area_um2,585964
csu_part,core_area_um2,1.41575e+06
csu_part,die_area_um2,1.41575e+06
csu_part,excepted_endpoints,2660
csu_part,exceptions,8
csu_part,hold_slack_ns,0.071137
csu_part,max_delays_ns,47.41
csu_part,period_ns,7.41
csu_part,power_mw,28.8202
csu_part,setup_slack_ns,0.430687
csu_part,synth_cells,19663
csu_part,timed_endpoints,27450
csu_part,wire_length_um,1.90075e+06
