name,figure,value
csu_part,bench_singles_per_kcycle,771
csu_part,bench_workload_end_ns,367903
csu_part,bench_workload_start_ns,183228
csu_part,cell_area_um2,585953
csu_part,core_area_um2,1.41575e+06
csu_part,die_area_um2,1.41575e+06
csu_part,excepted_endpoints,2660
csu_part,exceptions,8
csu_part,hold_slack_ns,0.062911
csu_part,max_delays_ns,47.41
csu_part,period_ns,7.41
csu_part,power_mw,27.989
csu_part,setup_slack_ns,0.449177
csu_part,synth_cells,19663
csu_part,timed_endpoints,27450
csu_part,wire_length_um,1.90221e+06
csu_top,bench_policy1_singles_per_kcycle,983
csu_top,bench_singles_per_kcycle,771
csu_top,bench_workload_end_ns,367903
csu_top,bench_workload_start_ns,183228
csu_top,cell_area_um2,1.2132e+06
csu_top,core_area_um2,8.00296e+06
csu_top,die_area_um2,8.00896e+06
csu_top,excepted_endpoints,5350
csu_top,exceptions,12
csu_top,hold_slack_ns,0.104269
csu_top,max_delays_ns,47.41
csu_top,period_ns,7.41
csu_top,power_mw,188.292
csu_top,setup_slack_ns,0.278377
csu_top,synth_cells,49472
csu_top,timed_endpoints,51182
csu_top,wire_length_um,4.33111e+06
