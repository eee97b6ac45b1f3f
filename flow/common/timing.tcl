# Extracted timing of a routed stage in one mode at one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl

# Read one mode at one corner, as sign-off does
set mode [env_or MODE func]
set corner [env_or CORNER SS]
set stage [env_or TIMING_STAGE final]
set sdc_file [expr {$mode eq "func" ? [env_or SDC_FILE constraints/$design.func.sdc] : "constraints/$design.$mode.sdc"}]
read_kit_corners [list $corner] $mode
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_layout_rules [env_or TOP_LAYER M6]

# Extract and report
set name ${stage}_${mode}_$corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$name.spef
read_spef $build_dir/$name.spef
puts "setup in $mode at $corner"
report_clock_slacks $report_dir/${name}_setup.txt max
puts "hold in $mode at $corner"
report_clock_slacks $report_dir/${name}_hold.txt min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/${name}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/${name}_hold_paths.txt
report_clock_trees [list $corner]
