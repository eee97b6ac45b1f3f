# Slice constraint on a port that the slice lacks
$a\
set_input_delay -clock core_clk -max 400 [get_ports cfg_retired]
