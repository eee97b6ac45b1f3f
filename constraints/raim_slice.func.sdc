# Slice timing, functional mode

set slice_sdc_dir [file dirname [info script]]

# Core clock, 1.125 GHz
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Lane receive clocks, 1.0 GHz plus 300 ppm
foreach sdc_channel {0 1 2 3 4} {
  create_clock -name rx_clk_$sdc_channel -period 999.7 [get_ports "rx_clk\[$sdc_channel\]"]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk_*]

# Transmit word clock
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# Select the functional clocks
# Functional mode holds scan_mode low, so every clock mux passes its functional clock and scan_clk stops.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan_en low, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no scan input is observed, so the chain heads are held low as well.
set_case_analysis 0 [get_ports scan_in*]

source [file join $slice_sdc_dir raim_slice.common.sdc]

# Bound the crossings between the core clock and the lane and transmit clocks
foreach sdc_domain {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 tx_clk} {
  # Gray pointers, the words they qualify and synchronized resets cross here, so each direction gets only a delay bound.
  set_max_delay 500 -ignore_clock_latency -from [get_clocks $sdc_domain] -to [get_clocks core_clk]
  set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $sdc_domain]
  set_false_path -hold -from [get_clocks $sdc_domain] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $sdc_domain]
}

# PHY receive, each lane against its own clock at the pin
foreach sdc_channel {0 1 2 3 4} {
  set sdc_lane_data {}
  for {set sdc_bit [expr {16 * $sdc_channel}]} {$sdc_bit < 16 * $sdc_channel + 16} {incr sdc_bit} {
    lappend sdc_lane_data "phy_rx_data\[$sdc_bit\]"
  }
  set_input_delay -clock rx_clk_$sdc_channel -max 450 [get_ports $sdc_lane_data]
  set_input_delay -clock rx_clk_$sdc_channel -min 100 [get_ports $sdc_lane_data]
}

# PHY transmit, against the transmit clock at the pin
set_output_delay -clock tx_clk -max 450 [get_ports phy_tx_data*]
set_output_delay -clock tx_clk -min -30 [get_ports phy_tx_data*]

# Core side, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {dsk_* wr_* mark_* cfg_*} -filter "direction == input"]
set core_outputs [get_ports {wr_* rd_*} -filter "direction == output"]
set core_flags [get_ports {dsk_* err_*} -filter "direction == output"]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 20 $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Training and error flags, with the larger share of the cycle for the top
# The top's training and mark logic takes all 40 lanes' flags in the cycle in which they arrive.
set_output_delay {*}$outside -max 650 $core_flags
set_output_delay {*}$outside -min 0 $core_flags

# Scan outputs like core outputs
# Every chain ends on a core clock flop, and nothing observes scan_out in functional mode.
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
