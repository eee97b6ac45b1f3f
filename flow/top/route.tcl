# Top routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/scan_en_tree.tcl

# Read both corners and both modes with the built trees and the slice views of each corner
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
set corners {SS FF}
set modes [list func [env_or SDC_FILE constraints/raim_top.func.sdc] \
  shift [env_or SHIFT_SDC_FILE constraints/raim_top.shift.sdc]]
read_kit_corners $corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_modes $modes $corners
set_layout_rules M7

# Reserve routing capacity by layer
# M2 and M3 keep more in hand for the ways into the cells' pins, as in the slice.
set_global_routing_layer_adjustment M2 [env_or ADJUST_M2 0.4]
set_global_routing_layer_adjustment M3 [env_or ADJUST_M3 0.25]
set_global_routing_layer_adjustment M4-M7 [env_or ADJUST_UPPER 0.2]

# Route globally
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slacks global

# Repair what the global routes broke
if {[worst_slack_all max] < 0 || [worst_slack_all min] < 0} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage_slacks global
}
# Repair the scan enable tree for slew on the global routes
# Both modes hold scan_en constant, and the timer gives a constant net no edge, so no repair saw the slew of its
# tree. Routed, it reached 373.9 ps at a scan enable pin against the limit of 320 ps, while the estimates of
# placement saw little of it. It is repaired here with scan_en free in functional mode and 10% of each slew limit
# kept for detailed routing. Every other net is held untouched meanwhile: with all nets free, the same repair
# inserted 18,083 buffers for its margin.
set_mode func
unset_case_analysis [get_ports scan_en]
lassign [scan_en_tree] tree_nets tree_pins
set in_tree [dict create]
foreach net $tree_nets {
  dict set in_tree $net 1
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && ![dict exists $in_tree $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "scan enable tree: [llength $tree_nets] nets free, [llength $held] others held"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin [env_or SCAN_EN_SLEW_MARGIN 10]
detailed_placement
global_route -end_incremental
foreach net $held {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage_slacks global
save_stage global_route

# Stop here for a layer trial
if {[env_or ROUTE_STOP ""] eq "global"} {
  exit 0
}

# Check antennas on the global routes
puts "antenna nets at global route: [check_antennas]"

# Route in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt
save_stage routed

# Count what the router left
set drc_count [count_drc $report_dir/route_drc_check.rpt]
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
if {![string is integer -strict $antenna_count]} {
  fail "the antenna check gave no count"
}
puts "drc violations after detailed route: $drc_count"
puts "antenna nets after detailed route: $antenna_count"

# Report extracted timing
# The database is saved first because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_stage_slacks route
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $report_dir/route_paths.txt
report_cell_mix $report_dir/route_cells.txt
report_clock_trees $corners
