# Flat design with one slow cell in a core clock path

# Give the cell before the worst core clock register 1 ns at SS
set slow_driver ""
foreach slow_end [find_timing_paths -path_delay max -corner SS -group_path_count 50 -path_group core_clk -sort_by_slack] {
  set slow_pin [get_property $slow_end endpoint]
  if {[llength [get_ports -quiet [get_full_name $slow_pin]]] == 0} {
    set slow_driver [net_drivers $slow_pin]
    break
  }
}
if {[llength $slow_driver] != 1} {
  error "case: no core clock register endpoint found"
}
set slow_cell [get_cells -of_objects $slow_driver]
foreach slow_input [get_pins -of_objects $slow_cell -filter "direction == input"] {
  catch {set_assigned_delay -cell -corner SS -max -from $slow_input -to $slow_driver 1000}
}
puts "case: [get_full_name $slow_cell] takes 1 ns at SS"
