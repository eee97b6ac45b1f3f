# Slice power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

read_db $build_dir/floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps with supply pins on M6
define_pdn_grid -name slice_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid slice_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid slice_grid -layers {M1 M2}
add_pdn_connect -grid slice_grid -layers {M2 M5}
add_pdn_connect -grid slice_grid -layers {M5 M6}
pdngen

save_stage pdn
