# Top timing ECO on the routed layout

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $::env(PNR_STEPS)

# Read both corners and both modes with the slice views of each corner
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
set corners {SS FF}
set modes [list func [env_or SDC_FILE constraints/raim_top.func.sdc] \
  shift [env_or SHIFT_SDC_FILE constraints/raim_top.shift.sdc]]
read_kit_corners $corners
read_db $build_dir/routed.odb
repair_settings_from_env
set ::clock_tree_built 1
read_modes $modes $corners
set_layout_rules M7

# Time the port budgets on the clocks that reach the slices against the flat run's reference as well
# Setup counts at SS and hold at FF, as sign-off times them. The clock arrivals are read on extracted wires.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args
source $flow_dir/top/flat_reference.tcl
set slice_means [read_slice_clock_means [glob $build_dir/clock_means_*.txt]]
flat_reference_budgets core_clk func $slice_means SS SS FF FF
hold_reset_release
# The shift mode's budgets get no reference register in this session, since its scenes are made after its
# constraints are read, so the shift ECO (flow/top/eco_shift.tcl) moves them, at FF alone.

# Repair on extracted wires, reroute the changed nets and extract again
# Routing in detail lost about 30 ps of setup against the global routes on the paths from the far slices into
# link_train, and the repair before it could not foresee that.
# SLVT cells are free here. On the 3:1 die the last misses were wires of 250 to 300 um between the far slices
# and the top's centre (slice 7 into link_train at -10.9 ps), which RVT and LVT sizing left short.
unset_dont_use [get_lib_cells *_SL]
# Setup aims 12 ps above the budgets. The flat run read the cache write-data inputs 5.9 ps short where the top
# read them as met with a 5 ps aim against its own reference alone.
# With the budgets moved, the routed repair's first round repaired limits and hold but made no setup pass, and
# left the cache inputs 100 ps short, so a sizing pass on the extracted wires comes first.
repair_timing -setup -setup_margin [env_or ECO_SETUP_MARGIN 12]
routed_eco -setup_margin [env_or ECO_SETUP_MARGIN 12] -hold_margin [env_or ECO_HOLD_MARGIN 5] \
  -extract $extract_args -route [list -bottom_routing_layer M2 -top_routing_layer M7]
save_stage eco_all

# Count what the router left
set drc_count [count_drc $report_dir/eco_all_drc.rpt]
puts "drc violations after the timing ECO in all scenes: $drc_count"

# Report extracted timing
extract_parasitics -for_timing {*}$extract_args
report_stage_slacks eco_all
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $report_dir/eco_all_paths.txt
report_cell_mix $report_dir/eco_all_cells.txt
