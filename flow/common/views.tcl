# Block views for the parent level

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

set corner [env_or CORNER SS]
set stage [env_or VIEW_STAGE placed]
read_kit_liberty $corner
read_db $build_dir/$stage.odb

# Leave out the port drivers, which the timing model would count into every arc
set ::env(SDC_NO_PORT_DRIVERS) 1
read_sdc [env_or SDC_FILE constraints/$design.func.sdc]
set_layout_rules [env_or TOP_LAYER M6]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Write the abstract and the timing model of this corner
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
puts "views: $build_dir/$design.lef and ${design}_$corner.lib from $stage"
