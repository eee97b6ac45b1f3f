# Mean clock arrival over the slice's registers, counted from the slice's clock port, for the top's ECO
# The flat timing run references the top's port budgets to the mean clock arrival over every register of the
# block, the slices' included, where the top's own timing sees each slice only through its timing view. The top's
# ECO adds each slice's registers to that mean from these figures (see flow/top/flat_reference.tcl).
# One mode and one corner a session, since with several corners loaded a clock's latency mixes their delays.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl

set mode [env_or MODE func]
set corner [env_or CORNER SS]
set output [env_or MEANS_FILE $build_dir/clock_means_${mode}_$corner.txt]
set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
read_kit_liberty $corner
read_db $build_dir/final.odb

# Read the constraints without the clock port's driving cell, as the slice's timing views are written
# In the top the slice's clock pin is driven by the top's tree, whose delay the top's own timing counts.
set ::clock_tree_built 1
set ::env(SDC_FOR_VIEW) 1
read_sdc_strict constraints/$design.$mode.sdc
set_layout_rules M6
read_spef $build_dir/final_${mode}_$corner.spef

# The clock's source port, and the registers that the sign-off procedure counts as the tree's sinks
set sources [get_property [get_clocks $clock] sources]
if {[llength $sources] != 1} {
  fail "clock $clock of $design has [llength $sources] sources, not one port"
}
set port [get_full_name [lindex $sources 0]]
set found [::clock_arrival::sinks $clock]
if {[dict size $found] != 1} {
  fail "clock $clock of $design gave arrivals at [dict size $found] corners, not one"
}
set pins [lindex $found 1]
if {[dict size $pins] == 0} {
  fail "clock $clock of $design reaches no register"
}
set mean [::clock_arrival::mean $pins]
set stream [open $output w]
puts $stream "# design mode corner clock port registers mean_ps, written by flow/top/slice_clock_means.tcl"
puts $stream [format "%s %s %s %s %s %d %.3f" $design $mode $corner $clock $port [dict size $pins] $mean]
close $stream
puts [format "slice clock means: %s %s at %s, %s from port %s, %d registers, mean arrival %.1f ps" \
  $design $mode $corner $clock $port [dict size $pins] $mean]
