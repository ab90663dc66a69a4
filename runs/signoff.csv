name,figure,value
d2c_lane,bench_row_cycles,1360
d2c_lane,bench_ztest_loop_cycles,4
d2c_lane,cell_area_um2,8159.49
d2c_lane,core_area_um2,24992.7
d2c_lane,die_area_um2,25689.7
d2c_lane,excepted_endpoints,1306
d2c_lane,exceptions,19
d2c_lane,hold_slack_ns,0.007826
d2c_lane,max_delays_ns,1
d2c_lane,period_ns,1
d2c_lane,power_mw,71.1848
d2c_lane,setup_slack_ns,0.003579
d2c_lane,synth_cells,53133
d2c_lane,timed_endpoints,34439
d2c_lane,wire_length_um,316277
d2c_top,bench_row_cycles,1360
d2c_top,bench_ztest_loop_cycles,4
d2c_top,cell_area_um2,3283.91
d2c_top,core_area_um2,189051
d2c_top,die_area_um2,191422
d2c_top,excepted_endpoints,334
d2c_top,exceptions,15
d2c_top,hold_slack_ns,0.00674
d2c_top,max_delays_ns,1
d2c_top,period_ns,1
d2c_top,power_mw,430.103
d2c_top,setup_slack_ns,0.009506
d2c_top,synth_cells,14335
d2c_top,timed_endpoints,20099
d2c_top,wire_length_um,253876
