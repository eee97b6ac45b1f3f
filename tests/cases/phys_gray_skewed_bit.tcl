# Gray bus with one bit detoured

# Give the wire into one first stage of a 6-bit pointer 250 ps, as a detour would
set detour_stage [get_cells -hierarchical {*g_channel[2].u_buffer.u_write_gray_sync.g_bit[3].u_sync.stage1*}]
set detour_pin [cell_pin $detour_stage D]
set_assigned_delay -net -from [net_drivers $detour_pin] -to $detour_pin 250
puts "case: [get_full_name $detour_pin] reached 250 ps late"
