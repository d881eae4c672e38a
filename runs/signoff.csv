name,figure,value
tce,bench_pixels_per_cycle,4
tce,bench_points_per_cycle,1
tce,cell_area_um2,10820.6
tce,core_area_um2,73905.1
tce,die_area_um2,76296.9
tce,excepted_endpoints,16
tce,exceptions,8
tce,hold_slack_ns,0.006987
tce,max_delays_ns,8.886
tce,period_ns,0.943
tce,power_mw,113.312
tce,setup_slack_ns,0.039805
tce,synth_cells,55077
tce,timed_endpoints,64446
tce,wire_length_um,607238
tce_1200,bench_pixels_per_cycle,4
tce_1200,bench_points_per_cycle,1
tce_1200,cell_area_um2,11038.7
tce_1200,core_area_um2,73905.1
tce_1200,die_area_um2,76296.9
tce_1200,excepted_endpoints,16
tce_1200,exceptions,8
tce_1200,hold_slack_ns,0.00591
tce_1200,max_delays_ns,8.666
tce_1200,period_ns,0.833
tce_1200,power_mw,128.394
tce_1200,setup_slack_ns,0.043732
tce_1200,synth_cells,56768
tce_1200,timed_endpoints,64446
tce_1200,wire_length_um,612085
