# Slice timing shared by both modes

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load the ports
set sdc_for_view [expr {[info exists ::env(SDC_FOR_VIEW)] && $::env(SDC_FOR_VIEW)}]
# A timing view is written without drivers, because the clock port's driver would be counted into every arc of the view.
if {!$sdc_for_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Bound the asynchronous resets
set slice_resets [get_ports {core_rst_n rx_rst_n* tx_rst_n}]
# Each reset asserts asynchronously and is released through a reset synchronizer, so only its delay from the pin is bounded.
set_max_delay 500 -ignore_clock_latency -from $slice_resets
if {!$sdc_for_view} {
  # Each reset is released through a reset synchronizer, so its removal check is cut. A timing view keeps the check, and the parent cuts it on its own reset paths.
  set_false_path -hold -from $slice_resets
}
