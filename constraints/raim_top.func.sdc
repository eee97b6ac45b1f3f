# Top timing, functional mode

set top_sdc_dir [file dirname [info script]]

# Core clock, 1.125 GHz
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane receive clocks, lane 5S+C on rx_clk_S_C
for {set sdc_slice 0} {$sdc_slice < 8} {incr sdc_slice} {
  for {set sdc_channel 0} {$sdc_channel < 5} {incr sdc_channel} {
    set sdc_lane [expr {5 * $sdc_slice + $sdc_channel}]
    create_clock -name rx_clk_${sdc_slice}_$sdc_channel -period 999.7 [get_ports "rx_clk\[$sdc_lane\]"]
  }
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# Transmit word clocks, one per slice
for {set sdc_slice 0} {$sdc_slice < 8} {incr sdc_slice} {
  create_clock -name tx_clk_$sdc_slice -period 1000 [get_ports "tx_clk\[$sdc_slice\]"]
}
set_clock_uncertainty -setup 30 [get_clocks tx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks tx_clk_*]

# AHB-Lite fabric clock, 500 MHz
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Select the functional clocks
# Functional mode holds test_mode low, so every clock mux passes its functional clock and scan_clk stops.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no scan input is observed, so the chain heads are held low as well.
set_case_analysis 0 [get_ports scan_in*]

source [file join $top_sdc_dir raim_top.common.sdc]

# Bound the crossings between the core and fabric clocks
# The AHB request and acknowledge handshake and the static configuration cross here, so each direction gets only a delay bound.
set_max_delay 500 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Bound the core reset into each slice's transmit domain
# The slice view checks its core_rst_n pin against tx_clk as well, because each transmit FIFO resets both sides
# through a reset synchronizer. That is the only path from the core clock to a transmit clock at this level.
for {set sdc_slice 0} {$sdc_slice < 8} {incr sdc_slice} {
  # The synchronized core reset asserts asynchronously in the transmit domain and is released by its synchronizer, so it gets only a delay bound.
  set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk_$sdc_slice]
  # The release is synchronized again in the transmit domain, so the removal check of this crossing is cut.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk_$sdc_slice]
}

# PHY receive, each lane against its own clock at the pin
for {set sdc_lane 0} {$sdc_lane < 40} {incr sdc_lane} {
  set sdc_lane_data {}
  for {set sdc_bit [expr {16 * $sdc_lane}]} {$sdc_bit < 16 * $sdc_lane + 16} {incr sdc_bit} {
    lappend sdc_lane_data "phy_rx_data\[$sdc_bit\]"
  }
  set sdc_lane_clock rx_clk_[expr {$sdc_lane / 5}]_[expr {$sdc_lane % 5}]
  set_input_delay -clock $sdc_lane_clock -max 450 [get_ports $sdc_lane_data]
  set_input_delay -clock $sdc_lane_clock -min 100 [get_ports $sdc_lane_data]
}

# PHY transmit, each slice's lanes against its transmit clock at the pin
for {set sdc_slice 0} {$sdc_slice < 8} {incr sdc_slice} {
  set sdc_slice_data {}
  for {set sdc_bit [expr {80 * $sdc_slice}]} {$sdc_bit < 80 * $sdc_slice + 80} {incr sdc_bit} {
    lappend sdc_slice_data "phy_tx_data\[$sdc_bit\]"
  }
  set_output_delay -clock tx_clk_$sdc_slice -max 450 [get_ports $sdc_slice_data]
  set_output_delay -clock tx_clk_$sdc_slice -min -30 [get_ports $sdc_slice_data]
}

# Cache side, against the mean core clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set cache_inputs [get_ports cache_* -filter "direction == input"]
set cache_outputs [get_ports cache_* -filter "direction == output"]
set_input_delay {*}$outside -max 400 $cache_inputs
set_input_delay {*}$outside -min 0 $cache_inputs
set_output_delay {*}$outside -max 400 $cache_outputs
set_output_delay {*}$outside -min 0 $cache_outputs

# Scan outputs like cache outputs
# Every chain ends on a core clock flop, and nothing observes scan_out in functional mode.
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AHB-Lite, against the mean fabric clock arrival at the registers
set outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
