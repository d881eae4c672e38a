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
