# Top scan-shift hold ECO at FF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl

# Read the shift mode at FF alone, as sign-off times it
# With both modes and corners loaded the first ECO read shift hold at FF as met, while this scene alone missed
# by up to 9.9 ps on 155 inputs of the slices.
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
read_kit_corners FF shift
read_db $build_dir/eco_all.odb
set ::clock_tree_built 1
read_sdc_strict [env_or SHIFT_SDC_FILE constraints/raim_top.shift.sdc]
set_layout_rules M7

# Pad the paths that miss, reroute them and extract again
# Shift setup has over 10 ns of room, and the functional timing of the result is read again by the final stage.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
repair_routed_timing -skip_design -hold_margin [env_or ECO_HOLD_MARGIN 5] \
  -extract_args $extract_args -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
save_stage eco

# Count what the router left
set drc_count [count_drc $report_dir/eco_drc.rpt]
puts "drc violations after the timing ECO: $drc_count"
extract_parasitics {*}$extract_args
report_clock_slacks $report_dir/eco_shift_hold_FF.txt min
