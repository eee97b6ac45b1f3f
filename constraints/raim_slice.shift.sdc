# Slice timing, scan shift mode

set slice_sdc_dir [file dirname [info script]]

# Scan clock, 100 MHz
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Select the scan clock and the scan path
# Shift mode holds scan_mode high, so every clock mux passes scan_clk and the functional clocks stop.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join $slice_sdc_dir raim_slice.common.sdc]

# Tester inputs and outputs, against the mean scan clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports * -filter "direction == input"]
foreach sdc_held {core_clk rx_clk* tx_clk scan_clk scan_mode scan_en core_rst_n rx_rst_n* tx_rst_n} {
  set tester_inputs [delete_from_list $tester_inputs [get_ports $sdc_held]]
}
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 1000 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
