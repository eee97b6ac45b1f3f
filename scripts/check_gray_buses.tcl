# Gray pointer bus report

source [file join [file dirname [file normalize [info script]]] physical_common.tcl]

set skew_limit [env_or GRAY_SKEW_LIMIT 150.0]
set delay_limit [env_or GRAY_DELAY_LIMIT 500.0]
set wanted_buses [expr {$design eq "raim_top" ? 160 : 20}]
set first_stage_pattern {^(.*)[./]g_bit\[([0-9]+)\][./]u_sync[./]stage1([^./]*)$}
set pointer_pattern {^(.*)[./]gray_q\[([0-9]+)\]([^./]*)$}

# Read the routed design at SS with its extracted parasitics
puts "gray buses: reading $design at SS"
load_level SS
require_parasitics SS

# Find every Gray pointer register and every synchronizer first stage by name
set faults 0
proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}
set pointers [dict create]
set first_stages {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  if {[regexp $pointer_pattern $name -> wrapper bit]} {
    dict set pointers $name [list $wrapper $bit $cell]
  } elseif {[regexp $first_stage_pattern $name -> wrapper bit]} {
    lappend first_stages [list $cell $wrapper $bit]
  }
}
puts "gray buses: [dict size $pointers] pointer registers and [llength $first_stages] synchronizer first stages found"

# Trace each first stage back through buffers and inverters to its pointer register
set buses [dict create]
set used [dict create]
foreach item $first_stages {
  lassign $item cell sync_wrapper sync_bit
  set name [get_full_name $cell]
  set pin [cell_pin $cell D]
  if {$pin eq ""} {
    fault "$name has no D pin"
    continue
  }
  set end_pin $pin
  set source ""
  for {set hops 0} {$hops < 20} {incr hops} {
    set drivers [net_drivers $pin]
    if {[llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set driver_cell [get_cells -of_objects $driver]
    set master [get_property $driver_cell ref_name]
    if {[regexp $buffer_pattern $master]} {
      set pin [cell_pin $driver_cell A]
      if {$pin eq ""} {
        break
      }
      continue
    }
    set source [get_full_name $driver_cell]
    break
  }
  if {$source eq "" || ![dict exists $pointers $source]} {
    fault "$name is not driven through buffers by a Gray pointer register (reached '$source')"
    continue
  }
  lassign [dict get $pointers $source] pointer_wrapper pointer_bit pointer_cell
  if {$pointer_bit != $sync_bit} {
    fault "$name (bit $sync_bit) is driven by $source (bit $pointer_bit)"
  }
  dict incr used $source

  # Take the launch clock latency at the pointer register and the arrival at the first stage
  set clock_pin [cell_pin $pointer_cell CLK]
  set latency [get_property $clock_pin arrival_max_rise]
  set arrival [get_property $end_pin arrival_max]
  if {![string is double -strict $latency] || ![string is double -strict $arrival] || abs($arrival) > 1e6 || abs($latency) > 1e6} {
    fault "$name has no arrival from $source (latency '$latency', arrival '$arrival')"
    continue
  }
  dict lappend buses "$pointer_wrapper $sync_wrapper" [list $sync_bit $latency $arrival [expr {$arrival - $latency}]]
}

# Check that every pointer register reaches exactly one first stage
dict for {name info} $pointers {
  if {![dict exists $used $name]} {
    fault "pointer register $name reaches no synchronizer first stage"
  } elseif {[dict get $used $name] != 1} {
    fault "pointer register $name reaches [dict get $used $name] synchronizer first stages"
  }
}

# Report each bus against the bounds
set lines [list [format "%-52s %-58s %4s %9s %9s %9s %9s  %s" pointer synchronizer bits latency_ps arrival_ps skew_ps delay_ps verdict]]
set failing 0
set worst_skew 0.0
set worst_delay 0.0
foreach key [lsort [dict keys $buses]] {
  lassign $key pointer_wrapper sync_wrapper
  set bits [dict get $buses $key]
  set latencies [lmap bit $bits { lindex $bit 1 }]
  set arrivals [lmap bit $bits { lindex $bit 2 }]
  set delays [lmap bit $bits { lindex $bit 3 }]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set delay [tcl::mathfunc::max {*}$delays]
  set width 0
  dict for {name info} $pointers {
    if {[lindex $info 0] eq $pointer_wrapper} {
      incr width
    }
  }
  set indices [lsort -integer [lmap bit $bits { lindex $bit 0 }]]
  set verdict pass
  if {[llength $bits] != $width || [llength [lsort -unique $indices]] != [llength $indices]} {
    set verdict "FAIL bits [join $indices ,] of a $width-bit pointer"
  } elseif {$skew > $skew_limit && $delay > $delay_limit} {
    set verdict "FAIL skew and delay"
  } elseif {$skew > $skew_limit} {
    set verdict "FAIL skew"
  } elseif {$delay > $delay_limit} {
    set verdict "FAIL delay"
  }
  if {$verdict ne "pass"} {
    incr failing
  }
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_delay [expr {max($worst_delay, $delay)}]
  lappend lines [format "%-52s %-58s %4d %4.0f-%-4.0f %4.0f-%-4.0f %9.1f %9.1f  %s" $pointer_wrapper $sync_wrapper [llength $bits] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $skew $delay $verdict]
}
set count [dict size $buses]
lappend lines [format "summary: %d Gray buses (%d wanted), %d out of bounds, worst skew %.1f ps (limit %.1f), worst delay %.1f ps (limit %.1f), at SS with the late derate" \
  $count $wanted_buses $failing $worst_skew $skew_limit $worst_delay $delay_limit]
write_report $check_dir/gray_buses.txt $lines

if {$count != $wanted_buses} {
  fault "$count Gray buses found, not $wanted_buses"
}
if {$failing > 0} {
  fault "$failing Gray buses out of bounds"
}
if {$faults > 0} {
  puts "check_gray_buses: $design FAIL with $faults faults"
  exit 1
}
puts "check_gray_buses: $design PASS"
exit 0
