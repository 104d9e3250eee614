name,figure,value
wmsp,bench_frame_cycles,4473
wmsp,cell_area_um2,923303
wmsp,core_area_um2,4.75611e+06
wmsp,die_area_um2,8.80362e+06
wmsp,excepted_endpoints,38044
wmsp,exceptions,21
wmsp,hold_slack_ns,0.063124
wmsp,max_delays_ns,8
wmsp,multicycles,5
wmsp,period_ns,8.474
wmsp,power_mw,59.9123
wmsp,setup_slack_ns,0.243869
wmsp,synth_cells,42981
wmsp,timed_endpoints,120901
wmsp,wire_length_um,3.98692e+06
