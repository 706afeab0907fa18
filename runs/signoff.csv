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
