# Slice scan clock gate that is slow

# Give slice 2's scan clock gate 80 ps, about 60 ps more than it takes
set slow_pin [get_pins u_slice_2/scan_clk]
set slow_driver [net_drivers $slow_pin]
set slow_cell [get_cells -of_objects $slow_driver]
set_assigned_delay -cell -from [cell_pin $slow_cell A] -to $slow_driver 80
puts "case: [get_full_name $slow_cell] ([get_property $slow_cell ref_name]) takes 80 ps"
