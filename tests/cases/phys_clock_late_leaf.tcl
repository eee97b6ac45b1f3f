# Clock tree with one slow leaf buffer

# Give the buffer before one rx_clk_2 register 200 ps
set late_sink [lindex [all_registers -clock [get_clocks rx_clk_2] -clock_pins] 0]
set late_driver [net_drivers $late_sink]
set late_cell [get_cells -of_objects $late_driver]
set_assigned_delay -cell -from [cell_pin $late_cell A] -to $late_driver 200
puts "case: [get_full_name $late_cell] ([get_property $late_cell ref_name]) takes 200 ps"
