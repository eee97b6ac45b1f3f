name,figure,value
raim_slice,bench_read_rate_gbyte_s_x10,512
raim_slice,bench_write_rate_gbyte_s_x10,453
raim_slice,cell_area_um2,4766.27
raim_slice,core_area_um2,8118.14
raim_slice,die_area_um2,8310.37
raim_slice,excepted_endpoints,1142
raim_slice,exceptions,11
raim_slice,hold_slack_ns,0.004623
raim_slice,max_delays_ns,0.5
raim_slice,period_ns,0.8888
raim_slice,power_mw,17.0853
raim_slice,setup_slack_ns,0.059872
raim_slice,synth_cells,27411
raim_slice,timed_endpoints,26620
raim_slice,wire_length_um,174649
raim_top,bench_read_rate_gbyte_s_x10,512
raim_top,bench_write_rate_gbyte_s_x10,453
raim_top,cell_area_um2,10507.1
raim_top,core_area_um2,114298
raim_top,die_area_um2,115992
raim_top,excepted_endpoints,390
raim_top,exceptions,13
raim_top,hold_slack_ns,0.004571
raim_top,max_delays_ns,0.5
raim_top,period_ns,0.8888
raim_top,power_mw,250.688
raim_top,setup_slack_ns,-0.077593
raim_top,synth_cells,46414
raim_top,timed_endpoints,50426
raim_top,wire_length_um,916338
