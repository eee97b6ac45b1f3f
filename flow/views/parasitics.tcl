# Block parasitics at one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

# Read one corner, as the final timing does
set corner [env_or CORNER SS]
set stage [env_or VIEW_STAGE final]
read_kit_liberty $corner
read_db $build_dir/$stage.odb
set_layout_rules [env_or TOP_LAYER M6]

# Extract and write
set spef [env_or VIEW_SPEF $build_dir/${stage}_$corner.spef]
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "views: $spef at $corner from $stage"
