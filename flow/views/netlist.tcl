# Block netlists

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

set stage [env_or VIEW_STAGE final]
read_db $build_dir/$stage.odb

# Write the netlist for timing and simulation, and one with supply pins for LVS
set netlist [env_or VIEW_NETLIST $build_dir/$design.v]
set supply_netlist [file rootname $netlist]_pg.v
file mkdir [file dirname $netlist]
write_verilog $netlist
write_verilog -include_pwr_gnd $supply_netlist
puts "views: $netlist and [file tail $supply_netlist] from $stage"
