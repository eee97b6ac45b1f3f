# Slice placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl

read_kit_liberty SS
read_db $build_dir/pdn.odb
read_sdc_strict [env_or SDC_FILE constraints/raim_slice.func.sdc]
set_layout_rules M6
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Check macros and supplies
check_macros {}
check_supplies $report_dir/place_grid

# Place once for the chain order
global_placement -skip_io -density 0.65

# Stitch chains by place
source $flow_dir/scan/stitch.tcl

# Place for timing
global_placement -timing_driven -density 0.65
check_endpoints $report_dir/place_unconstrained.txt

# Stop here for a check run
if {[env_or PLACE_STOP ""] eq "global"} {
  save_stage global
  exit 0
}

# Repair slew, load, fanout and long wires
estimate_parasitics -placement
repair_design -max_wire_length 100 -case_ports

# Repair setup at SS in RVT and LVT
repair_timing -setup

# Repair what still misses with SLVT as well
# The specification allows SLVT on at most 32% of the cells, so only the paths that RVT and LVT leave failing get it.
if {[worst_slack -max] < 0} {
  unset_dont_use [get_lib_cells *_SL]
  repair_timing -setup
  set_dont_use [get_lib_cells *_SL]
}

# Legalize and save
detailed_placement
improve_placement
check_placement -verbose
save_stage placed

# Report placed timing
estimate_parasitics -placement
report_clock_slacks $report_dir/place_slack.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_paths.txt
report_design_area
report_cell_mix $report_dir/place_cells.txt
