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
tce_1200_eco1,bench_pixels_per_cycle,4
tce_1200_eco1,bench_points_per_cycle,1
tce_1200_eco1,cell_area_um2,11043.4
tce_1200_eco1,core_area_um2,73905.1
tce_1200_eco1,die_area_um2,76296.9
tce_1200_eco1,excepted_endpoints,16
tce_1200_eco1,exceptions,8
tce_1200_eco1,hold_slack_ns,0.00591
tce_1200_eco1,max_delays_ns,8.666
tce_1200_eco1,period_ns,0.833
tce_1200_eco1,power_mw,128.413
tce_1200_eco1,setup_slack_ns,0.040584
tce_1200_eco1,synth_cells,57760
tce_1200_eco1,timed_endpoints,64466
tce_1200_eco1,wire_length_um,612826
tce_1200_rev2,bench_pixels_per_cycle,4
tce_1200_rev2,bench_points_per_cycle,1
tce_1200_rev2,cell_area_um2,12189.6
tce_1200_rev2,core_area_um2,73905.1
tce_1200_rev2,die_area_um2,76296.9
tce_1200_rev2,excepted_endpoints,1615
tce_1200_rev2,exceptions,10
tce_1200_rev2,hold_slack_ns,0.008141
tce_1200_rev2,max_delays_ns,9.499
tce_1200_rev2,period_ns,0.833
tce_1200_rev2,power_mw,73.8063
tce_1200_rev2,setup_slack_ns,0.030675
tce_1200_rev2,synth_cells,60266
tce_1200_rev2,timed_endpoints,73978
tce_1200_rev2,wire_length_um,638234
tce_eco1,bench_pixels_per_cycle,4
tce_eco1,bench_points_per_cycle,1
tce_eco1,cell_area_um2,10825.2
tce_eco1,core_area_um2,73905.1
tce_eco1,die_area_um2,76296.9
tce_eco1,excepted_endpoints,16
tce_eco1,exceptions,8
tce_eco1,hold_slack_ns,0.006987
tce_eco1,max_delays_ns,8.886
tce_eco1,period_ns,0.943
tce_eco1,power_mw,113.327
tce_eco1,setup_slack_ns,0.039805
tce_eco1,synth_cells,54898
tce_eco1,timed_endpoints,64466
tce_eco1,wire_length_um,607949
tce_rev2,bench_pixels_per_cycle,4
tce_rev2,bench_points_per_cycle,1
tce_rev2,cell_area_um2,12072.5
tce_rev2,core_area_um2,73905.1
tce_rev2,die_area_um2,76296.9
tce_rev2,excepted_endpoints,1615
tce_rev2,exceptions,10
tce_rev2,hold_slack_ns,0.008588
tce_rev2,max_delays_ns,9.829
tce_rev2,period_ns,0.943
tce_rev2,power_mw,65.0165
tce_rev2,setup_slack_ns,0.029972
tce_rev2,synth_cells,59305
tce_rev2,timed_endpoints,73978
tce_rev2,wire_length_um,662944
