# Slice crossings for flat timing

# Bound the crossings inside each slice between the core clock and its lane and transmit clocks
# The top's own files see each slice through its timing view and so hold none of these. They repeat the slice's
# own bounds under the top's clock names.
for {set sdc_slice 0} {$sdc_slice < 8} {incr sdc_slice} {
  set sdc_domains [list tx_clk_$sdc_slice]
  for {set sdc_channel 0} {$sdc_channel < 5} {incr sdc_channel} {
    lappend sdc_domains rx_clk_${sdc_slice}_$sdc_channel
  }
  foreach sdc_domain $sdc_domains {
    # Gray pointers, the words they qualify and synchronized resets cross here, so each direction gets only a delay bound.
    set_max_delay 500 -ignore_clock_latency -from [get_clocks $sdc_domain] -to [get_clocks core_clk]
    set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $sdc_domain]
    set_false_path -hold -from [get_clocks $sdc_domain] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $sdc_domain]
  }
}
