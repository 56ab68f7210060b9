name,figure,value
ora_top,bench_ingest_pixels_per_cycle,3.9983
ora_top,bench_solve_cycles,10108
ora_top,cell_area_um2,1.10084e+06
ora_top,core_area_um2,2.95647e+06
ora_top,die_area_um2,3.69072e+06
ora_top,excepted_endpoints,1148
ora_top,exceptions,22
ora_top,hold_slack_ns,0.083176
ora_top,max_delays_ns,49.0909
ora_top,period_ns,9.0909
ora_top,power_mw,31.7328
ora_top,setup_slack_ns,1.38732
ora_top,synth_cells,41985
ora_top,timed_endpoints,65066
ora_top,wire_length_um,3.48666e+06
ora_top-eco115,bench_ingest_pixels_per_cycle,3.9983
ora_top-eco115,bench_solve_cycles,10108
ora_top-eco115,cell_area_um2,1.10084e+06
ora_top-eco115,core_area_um2,2.95647e+06
ora_top-eco115,die_area_um2,3.69072e+06
ora_top-eco115,excepted_endpoints,1148
ora_top-eco115,exceptions,22
ora_top-eco115,hold_slack_ns,0.083176
ora_top-eco115,max_delays_ns,48.6957
ora_top-eco115,period_ns,8.6957
ora_top-eco115,power_mw,32.6263
ora_top-eco115,setup_slack_ns,0.992117
ora_top-eco115,synth_cells,41985
ora_top-eco115,timed_endpoints,65066
ora_top-eco115,wire_length_um,3.48666e+06
ora_top-grade130,bench_ingest_pixels_per_cycle,3.9983
ora_top-grade130,bench_solve_cycles,10108
ora_top-grade130,cell_area_um2,1.09344e+06
ora_top-grade130,core_area_um2,2.95647e+06
ora_top-grade130,die_area_um2,3.69072e+06
ora_top-grade130,excepted_endpoints,1148
ora_top-grade130,exceptions,22
ora_top-grade130,hold_slack_ns,0.068212
ora_top-grade130,max_delays_ns,47.6923
ora_top-grade130,period_ns,7.6923
ora_top-grade130,power_mw,35.4542
ora_top-grade130,setup_slack_ns,0.39418
ora_top-grade130,synth_cells,41985
ora_top-grade130,timed_endpoints,65066
ora_top-grade130,wire_length_um,3.38469e+06
ora_top-n64,bench_ingest_pixels_per_cycle,3.9983
ora_top-n64,bench_solve_cycles,22316
ora_top-n64,cell_area_um2,1.21297e+06
ora_top-n64,core_area_um2,3.1126e+06
ora_top-n64,die_area_um2,3.86437e+06
ora_top-n64,excepted_endpoints,1152
ora_top-n64,exceptions,22
ora_top-n64,hold_slack_ns,0.077344
ora_top-n64,max_delays_ns,49.0909
ora_top-n64,period_ns,9.0909
ora_top-n64,power_mw,39.5728
ora_top-n64,setup_slack_ns,1.43415
ora_top-n64,synth_cells,45360
ora_top-n64,timed_endpoints,72556
ora_top-n64,wire_length_um,3.79208e+06
