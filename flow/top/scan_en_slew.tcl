# Top scan enable slew check

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/scan_en_tree.tcl

# Read the functional mode at SS, the corner with the slowest edges
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
read_kit_corners SS
read_db $build_dir/[env_or CHECK_STAGE eco].odb
set ::clock_tree_built 1
read_sdc_strict [env_or SDC_FILE constraints/raim_top.func.sdc]
set_layout_rules M7

# Free scan_en of its case analysis
# Both modes hold scan_en constant, and the timer gives a constant net no edge, so the stages' own reports never
# see the slew of its tree. Sign-off judges slew on every net.
unset_case_analysis [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Collect the pins of the scan enable tree
lassign [scan_en_tree] tree_nets tree_pins
puts "scan enable tree: [llength $tree_nets] nets, [llength $tree_pins] loads"

# Compare every load with its slew limit
set report $report_dir/scan_en_slew.txt
report_check_types -max_slew -violators > $report
set violators {}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    dict set violators $pin [list $limit $slew]
  }
}
close $stream
set over 0
set worst 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $pin"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {[dict exists $violators $pin]} {
    incr over
    puts "over its limit: $pin [dict get $violators $pin]"
  }
}
puts [format "scan enable slew: worst %.1f ps at %s, %d pins over their limit, %d pins over in the whole design" \
  $worst $worst_pin $over [dict size $violators]]
if {$over > 0} {
  fail "$over scan enable pins over their slew limit"
}
puts "scan enable slew: PASS"
