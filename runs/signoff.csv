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
wmsp_125,bench_frame_cycles,4473
wmsp_125,cell_area_um2,933639
wmsp_125,core_area_um2,4.75611e+06
wmsp_125,die_area_um2,8.80362e+06
wmsp_125,excepted_endpoints,37952
wmsp_125,exceptions,21
wmsp_125,hold_slack_ns,0.034554
wmsp_125,max_delays_ns,8
wmsp_125,multicycles,5
wmsp_125,period_ns,8
wmsp_125,power_mw,63.1491
wmsp_125,setup_slack_ns,0.230147
wmsp_125,synth_cells,42499
wmsp_125,timed_endpoints,120901
wmsp_125,wire_length_um,4.05666e+06
wmsp_rev11,bench_frame_cycles,4473
wmsp_rev11,cell_area_um2,923379
wmsp_rev11,core_area_um2,4.75611e+06
wmsp_rev11,die_area_um2,8.80362e+06
wmsp_rev11,excepted_endpoints,38044
wmsp_rev11,exceptions,21
wmsp_rev11,hold_slack_ns,0.063124
wmsp_rev11,max_delays_ns,8
wmsp_rev11,multicycles,5
wmsp_rev11,period_ns,8.474
wmsp_rev11,power_mw,59.9125
wmsp_rev11,setup_slack_ns,0.243869
wmsp_rev11,synth_cells,43048
wmsp_rev11,timed_endpoints,120901
wmsp_rev11,wire_length_um,3.98732e+06
