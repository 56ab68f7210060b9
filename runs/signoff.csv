name,figure,value
ora_top,bench_ingest_pixels_per_cycle,3.9983
ora_top,bench_solve_cycles,10108
ora_top,cell_area_um2,1.09628e+06
ora_top,core_area_um2,2.95647e+06
ora_top,die_area_um2,3.69072e+06
ora_top,excepted_endpoints,1082
ora_top,exceptions,22
ora_top,hold_slack_ns,0.077074
ora_top,max_delays_ns,49.0909
ora_top,period_ns,9.0909
ora_top,power_mw,30.9543
ora_top,setup_slack_ns,1.34553
ora_top,synth_cells,42001
ora_top,timed_endpoints,64872
ora_top,wire_length_um,3.37157e+06
ora_top-eco115,bench_ingest_pixels_per_cycle,3.9983
ora_top-eco115,bench_solve_cycles,10108
ora_top-eco115,cell_area_um2,1.09628e+06
ora_top-eco115,core_area_um2,2.95647e+06
ora_top-eco115,die_area_um2,3.69072e+06
ora_top-eco115,excepted_endpoints,1082
ora_top-eco115,exceptions,22
ora_top-eco115,hold_slack_ns,0.077074
ora_top-eco115,max_delays_ns,48.6957
ora_top-eco115,period_ns,8.6957
ora_top-eco115,power_mw,31.8237
ora_top-eco115,setup_slack_ns,0.950336
ora_top-eco115,synth_cells,42001
ora_top-eco115,timed_endpoints,64872
ora_top-eco115,wire_length_um,3.37157e+06
ora_top-grade130,bench_ingest_pixels_per_cycle,3.9983
ora_top-grade130,bench_solve_cycles,10108
ora_top-grade130,cell_area_um2,1.09606e+06
ora_top-grade130,core_area_um2,2.95647e+06
ora_top-grade130,die_area_um2,3.69072e+06
ora_top-grade130,excepted_endpoints,1082
ora_top-grade130,exceptions,22
ora_top-grade130,hold_slack_ns,0.080254
ora_top-grade130,max_delays_ns,47.6923
ora_top-grade130,period_ns,7.6923
ora_top-grade130,power_mw,35.1753
ora_top-grade130,setup_slack_ns,0.285258
ora_top-grade130,synth_cells,42001
ora_top-grade130,timed_endpoints,64872
ora_top-grade130,wire_length_um,3.37855e+06
