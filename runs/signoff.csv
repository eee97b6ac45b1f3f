name,figure,value
raim_slice,bench_read_rate_gbyte_s_x10,512
raim_slice,cell_area_um2,4757.72
raim_slice,core_area_um2,8118.14
raim_slice,die_area_um2,8310.37
raim_slice,excepted_endpoints,1090
raim_slice,exceptions,11
raim_slice,hold_slack_ns,0.004069
raim_slice,max_delays_ns,0.5
raim_slice,period_ns,0.8888
raim_slice,power_mw,17.9998
raim_slice,setup_slack_ns,0.083049
raim_slice,synth_cells,26643
raim_slice,timed_endpoints,27486
raim_slice,wire_length_um,173281
