# Top placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $::env(PNR_STEPS)

set slice_dir [env_or SLICE_DIR build/raim_slice]
read_kit_liberty SS
read_liberty $slice_dir/raim_slice_SS.lib
read_db $build_dir/pdn.odb
read_sdc_strict [env_or SDC_FILE constraints/raim_top.func.sdc]
set_layout_rules M7
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Check macros and supplies
check_macros {R0 MY}
check_supplies $report_dir/place_grid

# Place once for the chain order
global_placement -skip_io -density 0.6

# Stitch chains by place and end each on a tail flop
source $flow_dir/scan/stitch.tcl
source $flow_dir/scan/tails.tcl

# Place for timing and for room to route
# Over the slices the top routes on M7 alone, so every wire that runs along the die stays in the band, and the
# control units that reach all eight slices crowd its horizontal layers near the centre.
set routability [expr {[env_or PLACE_ROUTABILITY 1] ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density [env_or PLACE_DENSITY 0.6]
check_endpoints $report_dir/place_unconstrained.txt

# Repair slew, load, fanout and long wires
estimate_parasitics -placement
repair_design -max_wire_length 100 -case_ports

# Repair the scan enable tree for slew
# Functional mode holds scan_en at 0, and the timer gives a constant net no edge, so the repair above sized its
# tree for load and fanout alone: routed, it reached 373.9 ps at a scan enable pin against the limit of 320 ps.
# The tree is repaired again with scan_en free, and with 20% of each slew limit kept for the routes to come.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin [env_or SCAN_EN_SLEW_MARGIN 20]
set_case_analysis 0 [get_ports scan_en]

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

# Foretell global routing with the route stage's layer reserves
set_global_routing_layer_adjustment M2 [env_or ADJUST_M2 0.4]
set_global_routing_layer_adjustment M3 [env_or ADJUST_M3 0.25]
set_global_routing_layer_adjustment M4-M7 [env_or ADJUST_UPPER 0.2]
set routable [routability_trial $report_dir/place_routability.rpt]
puts "routability: [expr {$routable ? {clean} : {congested}}]"
