name,figure,value
d2c_lane,bench_row_cycles,1360
d2c_lane,bench_ztest_loop_cycles,4
d2c_lane,cell_area_um2,8126.45
d2c_lane,core_area_um2,24992.7
d2c_lane,die_area_um2,25689.7
d2c_lane,excepted_endpoints,1306
d2c_lane,exceptions,19
d2c_lane,hold_slack_ns,0.006528
d2c_lane,max_delays_ns,1
d2c_lane,period_ns,1
d2c_lane,power_mw,71.3228
d2c_lane,setup_slack_ns,0.014088
d2c_lane,synth_cells,52997
d2c_lane,timed_endpoints,34439
d2c_lane,wire_length_um,311624
d2c_top,bench_row_cycles,1360
d2c_top,bench_ztest_loop_cycles,4
d2c_top,cell_area_um2,3313.86
d2c_top,core_area_um2,189051
d2c_top,die_area_um2,191422
d2c_top,excepted_endpoints,334
d2c_top,exceptions,15
d2c_top,hold_slack_ns,0.004222
d2c_top,max_delays_ns,1
d2c_top,period_ns,1
d2c_top,power_mw,431.018
d2c_top,setup_slack_ns,0.01493
d2c_top,synth_cells,14704
d2c_top,timed_endpoints,20099
d2c_top,wire_length_um,265922
