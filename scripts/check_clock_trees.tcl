# Clock insertion and skew check

source [file join [file dirname [file normalize [info script]]] physical_common.tcl]

# Limits in ps by clock name pattern
set limits {
  core_clk  {595.0 100.0}
  rx_clk_*  {350.0 80.0}
  tx_clk*   {350.0 80.0}
}
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits $::env(CLOCK_LIMITS)
}
if {$design eq "raim_top"} {
  set wanted_clocks [list core_clk]
  for {set slice 0} {$slice < 8} {incr slice} {
    for {set channel 0} {$channel < 5} {incr channel} {
      lappend wanted_clocks rx_clk_${slice}_$channel
    }
    lappend wanted_clocks tx_clk_$slice
  }
} else {
  set wanted_clocks {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 tx_clk}
}

puts "clock trees: reading $design at SS"
load_level SS
require_parasitics SS

set faults 0
proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

# Read the latency report of one clock into {edges {min max skew min_pin max_pin}}
proc clock_latency {clock} {
  with_output_to_variable text { report_clock_latency -clock [get_clocks $clock] -digits 1 }
  set result [dict create]
  set edges ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^min +max$} $line]} {
      continue
    }
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      if {$name ne $clock} {
        error "report for $name where $clock was asked"
      }
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edges "$from $to"
    } elseif {[regexp {^(-?[0-9.]+) +(-?[0-9.]+) source latency$} $line -> low high]} {
      dict set result $edges source [list $low $high]
    } elseif {[regexp {^(-?[0-9.]+) +network latency (\S+)$} $line -> value pin] && ![dict exists $result $edges min_pin]} {
      dict set result $edges min_pin $pin
    } elseif {[regexp {^(-?[0-9.]+) +network latency (\S+)$} $line -> value pin]} {
      dict set result $edges max_pin $pin
    } elseif {[regexp {^(-?[0-9.]+) +(-?[0-9.]+) latency$} $line -> low high]} {
      dict set result $edges min $low
      dict set result $edges max $high
    } elseif {[regexp {^(-?[0-9.]+) skew$} $line -> skew]} {
      dict set result $edges skew $skew
    } else {
      error "line of the latency report not understood: '$line'"
    }
  }
  return $result
}

# Report each clock without derates, so that the figures are the tree's own
unset_timing_derate
set lines [list [format "%-14s %7s %11s %11s %9s %11s %11s  %s" clock sinks rise_min rise_max skew_ps fall_min fall_max verdict]]
set failing 0
set seen {}
foreach clock [lsort [lmap item [get_clocks *] { get_name $item }]] {
  set limit ""
  foreach {pattern values} $limits {
    if {[string match $pattern $clock]} {
      set limit $values
      break
    }
  }
  if {[catch {clock_latency $clock} latency]} {
    fault "$clock: $latency"
    continue
  }
  set sinks [llength [all_registers -clock [get_clocks $clock] -clock_pins]]
  if {![dict exists $latency "rise rise" max] || ![dict exists $latency "rise rise" skew]} {
    if {$limit ne ""} {
      fault "$clock: no rising edge latency reported ($sinks sinks)"
    }
    continue
  }
  foreach edges [dict keys $latency] {
    if {[lindex $edges 0] ne [lindex $edges 1]} {
      fault "$clock: inverted sinks ([join $edges { -> }])"
    }
  }
  lappend seen $clock
  set rise [dict get $latency "rise rise"]
  set fall_min -
  set fall_max -
  if {[dict exists $latency "fall fall" max]} {
    set fall_min [dict get $latency "fall fall" min]
    set fall_max [dict get $latency "fall fall" max]
  }
  set insertion [dict get $rise max]
  set skew [dict get $rise skew]
  if {$limit eq ""} {
    set verdict "not judged"
  } else {
    lassign $limit insertion_limit skew_limit
    set verdict pass
    if {$insertion > $insertion_limit} {
      set verdict "FAIL insertion over $insertion_limit"
    }
    if {$skew > $skew_limit} {
      set verdict [expr {$verdict eq "pass" ? "FAIL skew over $skew_limit" : "$verdict, skew over $skew_limit"}]
    }
    if {$verdict ne "pass"} {
      incr failing
      append verdict " (earliest [dict get $rise min_pin], latest [dict get $rise max_pin])"
    }
  }
  lappend lines [format "%-14s %7d %11.1f %11.1f %9.1f %11s %11s  %s" $clock $sinks [dict get $rise min] $insertion $skew $fall_min $fall_max $verdict]
}
set missing {}
foreach clock $wanted_clocks {
  if {[lsearch -exact $seen $clock] < 0} {
    lappend missing $clock
  }
}
lappend lines [format "summary: %d clocks judged at SS without derates, %d out of bounds, %d missing" \
  [expr {[llength $wanted_clocks] - [llength $missing]}] $failing [llength $missing]]
write_report $check_dir/clock_trees.txt $lines

if {[llength $missing] > 0} {
  fault "no latency for [join $missing { }]"
}
if {$failing > 0} {
  fault "$failing clocks out of bounds"
}
if {$faults > 0} {
  puts "check_clock_trees: $design FAIL with $faults faults"
  exit 1
}
puts "check_clock_trees: $design PASS"
exit 0
