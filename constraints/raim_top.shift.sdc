# Top timing, scan shift mode

set top_sdc_dir [file dirname [info script]]

# Scan clock, 100 MHz
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Select the scan clock and the scan path
# Shift mode holds test_mode high, so every clock mux passes scan_clk and the functional clocks stop.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every scan flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join $top_sdc_dir raim_top.common.sdc]

# Tester inputs and outputs, against the mean scan clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports * -filter "direction == input"]
foreach sdc_held {core_clk rx_clk* tx_clk* fabric_clk scan_clk test_mode scan_en core_rst_n fabric_rst_n rx_rst_n* tx_rst_n*} {
  set tester_inputs [delete_from_list $tester_inputs [get_ports $sdc_held]]
}
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 1000 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# Only scan_out is strobed while the chains shift, so the functional outputs get a minimum delay of 1 ns outside,
# which asks no hold of them. With 0 ns, the phy_tx_data outputs of the slices' early transmit trees were padded
# for hold and then missed functional setup by up to 50 ps.
set_output_delay {*}$outside -min 1000 [delete_from_list [all_outputs] [get_ports scan_out*]]
