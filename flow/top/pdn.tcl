# Top power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

read_db $build_dir/floorplan.odb

# Connect supply pins of cells, macros and slices
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, band straps and M7 straps over the whole die
define_pdn_grid -name top_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64 -offset 2.16
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# Space the M6 to M7 cuts to the deck's 45 nm, wider than the generator's default.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the slice M6 straps to the M7 straps
define_pdn_grid -name slice_grid -voltage_domains CORE -macro -cells raim_slice
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the macro M4 supply stripes with M5 and M6 straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

save_stage pdn
