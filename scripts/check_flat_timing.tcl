# Flat timing across the hierarchy

source [file join [file dirname [file normalize [info script]]] physical_common.tcl]

set mode [env_or MODE func]
set corner [env_or CORNER SS]
# Load one corner a session, since with two loaded a generated clock's latency mixes their delays.
puts "flat timing: reading $design in $mode at $corner"
load_level [list $corner] $mode
require_parasitics $corner

# Return {clock {wns tns failing endpoints}} over the worst path to each endpoint
proc clock_slacks {delay corner} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $clock $pin] || $slack < [dict get $worst $clock $pin]} {
      dict set worst $clock $pin $slack
    }
  }
  set result [dict create]
  dict for {clock ends} $worst {
    set slacks [dict values $ends]
    set tns 0.0
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    dict set result $clock [list [tcl::mathfunc::min {*}$slacks] $tns $failing [llength $slacks]]
  }
  return $result
}

# Time setup and hold at this corner, per capture clock
set setup [clock_slacks max $corner]
set hold [clock_slacks min $corner]
set lines [list [format "%-16s %10s %12s %8s %8s   %10s %12s %8s %8s" clock setup_wns setup_tns failing ends hold_wns hold_tns failing ends]]
set negative 0
foreach clock [lsort [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]] {
  set row [list $clock]
  foreach table [list $setup $hold] {
    if {[dict exists $table $clock]} {
      lassign [dict get $table $clock] wns tns failing ends
      lappend row [format "%10.1f %12.1f %8d %8d" $wns $tns $failing $ends]
      incr negative $failing
    } else {
      lappend row [format "%10s %12s %8s %8s" - - - -]
    }
  }
  lappend lines [format "%-16s %s   %s" {*}$row]
}
set setup_worst [worst_slack -max -corner $corner]
set hold_worst [worst_slack -min -corner $corner]
lappend lines [format "summary: %s in %s at %s, setup WNS %.1f ps, hold WNS %.1f ps, %d failing endpoints" \
  $design $mode $corner $setup_worst $hold_worst $negative]
set name flat_timing_${mode}_$corner
write_report $check_dir/$name.txt $lines
file delete -force $check_dir/${name}_mark_paths.txt
report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded > $check_dir/${name}_setup_paths.txt
report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded > $check_dir/${name}_hold_paths.txt

# Report the line mark's paths across the partition boundary, with both ends' clock arrivals
# In cycle 5 the top ORs the eight slices' flags into the line mark, and in cycle 6 every slice registers it.
if {$mode eq "func"} {
  set mark_lines [list [format "%-34s %10s %10s" "mark paths at $corner" setup hold]]
  foreach {label pattern} {"slice flags to the top" u_slice_*/err_* "top mark to the slices" u_slice_*/mark_*} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      puts "FAIL: no pins match $pattern"
      puts "check_flat_timing: $design $mode $corner FAIL"
      exit 1
    }
    set row [list $label]
    foreach delay {max min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -corner $corner]
      lappend row [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
      report_checks -through $pins -path_delay $delay -corner $corner -format full_clock_expanded \
        >> $check_dir/${name}_mark_paths.txt
    }
    lappend mark_lines [format "%-34s %10s %10s" {*}$row]
  }
  write_report $check_dir/${name}_mark.txt $mark_lines
}

if {[dict size $setup] == 0 || [dict size $hold] == 0} {
  puts "FAIL: no timed endpoints"
  puts "check_flat_timing: $design $mode $corner FAIL"
  exit 1
}
if {$negative > 0 || $setup_worst < 0 || $hold_worst < 0} {
  puts "FAIL: negative slack in $mode at $corner, paths in $check_dir/${name}_*_paths.txt"
  puts "check_flat_timing: $design $mode $corner FAIL"
  exit 1
}
puts "check_flat_timing: $design $mode $corner PASS"
exit 0
