# Slice scan clock gate check

source [file join [file dirname [file normalize [info script]]] physical_common.tcl]

# Largest gap in ps between a slice's scan_clk and core_clk pins in shift mode
set gap_limit [env_or SCAN_GATE_GAP 30]
set corner [env_or CORNER FF]
set odb [env_or TOP_ODB $top_dir/final.odb]
set spef [env_or TOP_SPEF $top_dir/final_shift_$corner.spef]
set slice_lib $slice_dir/raim_slice_shift_$corner.lib
require_files $odb $spef $slice_lib

# Read the routed top in shift mode with the slice's shift view
puts "scan clock gates: reading $design in shift at $corner"
set ::env(BLOCK_LIBS) $slice_dir/raim_slice_shift_CORNER.lib
read_kit_corners $corner
read_db $odb
set ::clock_tree_built 1
read_sdc_strict constraints/raim_top.shift.sdc
read_spef -corner $corner $spef
apply_check_case

# Compare each slice's scan clock with its core clock
# In shift mode both pins carry scan_clk, the core_clk pin through the slice's leaf of the core tree and the
# scan_clk pin through the slice's test-mode gate beside it.
set faults 0
set worst 0.0
puts [format "%-10s %12s %12s %8s  %s" slice core_clk_ps scan_clk_ps gap_ps verdict]
foreach instance $slice_instances {
  set core [get_property [get_pins $instance/core_clk] arrival_max_rise]
  set scan [get_property [get_pins $instance/scan_clk] arrival_max_rise]
  if {![string is double -strict $core] || ![string is double -strict $scan]} {
    puts "FAIL: $instance has no clock arrival at core_clk or scan_clk"
    incr faults
    continue
  }
  set gap [expr {$scan - $core}]
  set verdict pass
  if {abs($gap) > $gap_limit} {
    set verdict FAIL
    incr faults
  }
  if {abs($gap) > abs($worst)} {
    set worst $gap
  }
  puts [format "%-10s %12.1f %12.1f %8.1f  %s" $instance $core $scan $gap $verdict]
}
puts [format "summary: %d slices in shift at %s, worst gap %.1f ps (limit %.1f), %d out of bounds" \
  [llength $slice_instances] $corner $worst $gap_limit $faults]
if {$faults > 0} {
  puts "check_scan_gates: $design $corner FAIL"
  exit 1
}
puts "check_scan_gates: $design $corner PASS"
