name,figure,value
raim_slice,bench_read_rate_gbyte_s_x10,512
raim_slice,bench_write_rate_gbyte_s_x10,453
raim_slice,cell_area_um2,4834.29
raim_slice,core_area_um2,8253.45
raim_slice,die_area_um2,8446.6
raim_slice,excepted_endpoints,1426
raim_slice,exceptions,11
raim_slice,hold_slack_ns,0.006384
raim_slice,max_delays_ns,0.5
raim_slice,period_ns,0.8888
raim_slice,power_mw,17.2149
raim_slice,setup_slack_ns,0.027271
raim_slice,synth_cells,26977
raim_slice,timed_endpoints,26910
raim_slice,wire_length_um,174887
raim_top,bench_read_rate_gbyte_s_x10,512
raim_top,bench_write_rate_gbyte_s_x10,453
raim_top,cell_area_um2,10582.3
raim_top,core_area_um2,115568
raim_top,die_area_um2,117267
raim_top,excepted_endpoints,390
raim_top,exceptions,13
raim_top,hold_slack_ns,0.009853
raim_top,max_delays_ns,0.5
raim_top,period_ns,0.8888
raim_top,power_mw,251.235
raim_top,setup_slack_ns,-0.027161
raim_top,synth_cells,46086
raim_top,timed_endpoints,50070
raim_top,wire_length_um,817428
