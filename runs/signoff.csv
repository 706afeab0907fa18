name,figure,value
bolgatanga,bench_estimator_cycles,716053
bolgatanga,bench_pixels_per_cycle,2
bolgatanga,cell_area_um2,9568.71
bolgatanga,core_area_um2,40450.8
bolgatanga,die_area_um2,42214.3
bolgatanga,excepted_endpoints,0
bolgatanga,exceptions,1
bolgatanga,hold_slack_ns,0.004815
bolgatanga,period_ns,0.98
bolgatanga,power_mw,118.659
bolgatanga,setup_slack_ns,0.028754
bolgatanga,synth_cells,65793
bolgatanga,timed_endpoints,39983
bolgatanga,wire_length_um,364108
bolgatanga_eco,bench_estimator_cycles,716053
bolgatanga_eco,bench_pixels_per_cycle,2
bolgatanga_eco,cell_area_um2,9568.71
bolgatanga_eco,core_area_um2,40450.8
bolgatanga_eco,die_area_um2,42214.3
bolgatanga_eco,eco_touched,26
bolgatanga_eco,excepted_endpoints,0
bolgatanga_eco,exceptions,1
bolgatanga_eco,hold_slack_ns,0.004815
bolgatanga_eco,period_ns,0.94
bolgatanga_eco,power_mw,121.62
bolgatanga_eco,setup_slack_ns,0.002196
bolgatanga_eco,synth_cells,72780
bolgatanga_eco,timed_endpoints,39983
bolgatanga_eco,wire_length_um,364108
bolgatanga_fix,bench_estimator_cycles,716053
bolgatanga_fix,bench_pixels_per_cycle,2
bolgatanga_fix,cell_area_um2,9351.45
bolgatanga_fix,core_area_um2,40450.8
bolgatanga_fix,die_area_um2,42214.3
bolgatanga_fix,excepted_endpoints,0
bolgatanga_fix,exceptions,2
bolgatanga_fix,fix_touched,178
bolgatanga_fix,hold_slack_ns,0.007177
bolgatanga_fix,period_ns,0.98
bolgatanga_fix,power_mw,117.998
bolgatanga_fix,setup_slack_ns,0.018166
bolgatanga_fix,synth_cells,65235
bolgatanga_fix,timed_endpoints,32158
bolgatanga_fix,wire_length_um,358398
