# Top timing shared by both modes

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register file macros twice as much
# The kit gives fakeregfile_128x64 a typical view only, so its delays get 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load the ports
# A timing view is written without drivers, because the clock port's driver would be counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEW)] || !$::env(SDC_FOR_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Bound the asynchronous resets
set top_resets [get_ports {core_rst_n fabric_rst_n rx_rst_n* tx_rst_n*}]
# Each reset asserts asynchronously and is released through a reset synchronizer, so only its delay from the pin is bounded.
set_max_delay 500 -ignore_clock_latency -from $top_resets
set_false_path -hold -from $top_resets
