name,figure,value
bolgatanga,bench_estimator_cycles,716053
bolgatanga,bench_pixels_per_cycle,2
bolgatanga,cell_area_um2,9624.45
bolgatanga,core_area_um2,40450.8
bolgatanga,die_area_um2,42214.3
bolgatanga,excepted_endpoints,0
bolgatanga,exceptions,2
bolgatanga,hold_slack_ns,0.005275
bolgatanga,period_ns,0.98
bolgatanga,power_mw,118.33
bolgatanga,setup_slack_ns,0.060081
bolgatanga,synth_cells,65325
bolgatanga,timed_endpoints,32150
bolgatanga,wire_length_um,354119
bolgatanga_eco,bench_estimator_cycles,716053
bolgatanga_eco,bench_pixels_per_cycle,2
bolgatanga_eco,cell_area_um2,9624.45
bolgatanga_eco,core_area_um2,40450.8
bolgatanga_eco,die_area_um2,42214.3
bolgatanga_eco,excepted_endpoints,0
bolgatanga_eco,exceptions,2
bolgatanga_eco,hold_slack_ns,0.005275
bolgatanga_eco,period_ns,0.94
bolgatanga_eco,power_mw,121.274
bolgatanga_eco,setup_slack_ns,0.020081
bolgatanga_eco,synth_cells,75340
bolgatanga_eco,timed_endpoints,32150
bolgatanga_eco,wire_length_um,354119
