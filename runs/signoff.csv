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
wmsp_125_rev12,bench_frame_cycles,4473
wmsp_125_rev12,cell_area_um2,955282
wmsp_125_rev12,core_area_um2,4.75611e+06
wmsp_125_rev12,die_area_um2,8.80362e+06
wmsp_125_rev12,excepted_endpoints,37952
wmsp_125_rev12,exceptions,21
wmsp_125_rev12,hold_slack_ns,0.04731
wmsp_125_rev12,max_delays_ns,8
wmsp_125_rev12,multicycles,5
wmsp_125_rev12,period_ns,8
wmsp_125_rev12,power_mw,62.6518
wmsp_125_rev12,setup_slack_ns,0.198579
wmsp_125_rev12,synth_cells,42665
wmsp_125_rev12,timed_endpoints,120901
wmsp_125_rev12,wire_length_um,4.09784e+06
wmsp_125_rev13,bench_frame_cycles,4473
wmsp_125_rev13,cell_area_um2,876359
wmsp_125_rev13,core_area_um2,4.75611e+06
wmsp_125_rev13,die_area_um2,8.80362e+06
wmsp_125_rev13,excepted_endpoints,38824
wmsp_125_rev13,exceptions,21
wmsp_125_rev13,hold_slack_ns,0.083841
wmsp_125_rev13,max_delays_ns,8
wmsp_125_rev13,multicycles,5
wmsp_125_rev13,period_ns,8
wmsp_125_rev13,power_mw,21.1928
wmsp_125_rev13,setup_slack_ns,0.487541
wmsp_125_rev13,synth_cells,30244
wmsp_125_rev13,timed_endpoints,123261
wmsp_125_rev13,wire_length_um,3.86466e+06
wmsp_125_spares,bench_frame_cycles,4473
wmsp_125_spares,cell_area_um2,955282
wmsp_125_spares,core_area_um2,4.75611e+06
wmsp_125_spares,die_area_um2,8.80362e+06
wmsp_125_spares,excepted_endpoints,37952
wmsp_125_spares,exceptions,21
wmsp_125_spares,hold_slack_ns,0.047214
wmsp_125_spares,max_delays_ns,8
wmsp_125_spares,multicycles,5
wmsp_125_spares,period_ns,8
wmsp_125_spares,power_mw,62.6384
wmsp_125_spares,setup_slack_ns,0.198579
wmsp_125_spares,synth_cells,42499
wmsp_125_spares,timed_endpoints,120901
wmsp_125_spares,wire_length_um,4.09258e+06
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
