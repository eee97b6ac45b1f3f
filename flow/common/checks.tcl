# Stage checks

set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# Read constraints, into a mode if one is named, and fail on any query that matches nothing
proc read_sdc_strict {file {mode ""}} {
  global query_commands unmatched_queries
  set unmatched_queries {}
  foreach command $query_commands {
    rename $command strict_$command
    proc $command {args} [string map [list COMMAND $command] {
      global unmatched_queries
      set result [strict_COMMAND {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend unmatched_queries "COMMAND $args"
      }
      return $result
    }]
  }
  set option [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set status [catch {read_sdc {*}$option $file} message]
  foreach command $query_commands {
    rename $command {}
    rename strict_$command $command
  }
  if {$status} {
    fail "constraints $file: $message"
  }
  if {[llength $unmatched_queries] > 0} {
    foreach query $unmatched_queries {
      puts "ERROR: constraint matches nothing: $query"
    }
    fail "[llength $unmatched_queries] constraints in $file match nothing"
  }
  puts "constraints: every query in $file matches"
}

# Fail on unconstrained endpoints
proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count 0
  foreach line [split $text \n] {
    if {[regexp -nocase {unconstrained} $line]} {
      if {![regexp {([0-9]+)} $line -> number]} {
        fail "check_setup line not understood: $line"
      }
      incr count $number
    }
  }
  if {$count > 0} {
    puts $text
    fail "$count unconstrained endpoints, listed in $report"
  }
  puts "endpoints: none unconstrained"
}

# Fail on a macro that is unplaced, off grid, outside the core or overlapping another
proc check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "ERROR: macro $name is not placed"
      incr faults
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "ERROR: macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] ox oy
    if {$grid > 0 && ($ox % $grid != 0 || $oy % $grid != 0)} {
      puts "ERROR: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[lsearch -exact $allowed_orients [$inst getOrient]] < 0} {
      puts "ERROR: macro $name has orientation [$inst getOrient]"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        puts "ERROR: macros $name and $other_name overlap"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$faults > 0} {
    fail "$faults macro faults"
  }
  puts "macros: [llength $boxes] placed legally"
}

# Fail on a supply pin without a net or a supply net with unconnected shapes
proc check_supplies {report} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report.$net} message]} {
      fail "supply net $net: $message"
    }
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# Write setup slack per clock, or hold slack with min, at one corner if one is named
proc report_clock_slacks {report {delay max} {corner ""}} {
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set stream [open $report w]
  puts $stream [format "%-16s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -path_delay $delay {*}$option -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $stream [format "%-16s %10s %12s %10s" $name - - -]
    } else {
      puts $stream [format "%-16s %10.1f %12.1f %10d" $name $worst $tns $failing]
    }
  }
  close $stream
  set stream [open $report]
  puts [read $stream]
  close $stream
}

# Write the cell count, the threshold mix and the utilization
proc report_cell_mix {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {R 0 L 0 SL 0 other 0}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match "TAPCELL*" [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      incr count($vt)
    } else {
      incr count(other)
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cells [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set fixed 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set fixed [expr {$fixed + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  set free_area [expr {$core_area - $fixed}]
  set stream [open $report w]
  puts $stream [format "cells %d" $cells]
  puts $stream [format "cells RVT %d LVT %d SLVT %d other %d" $count(R) $count(L) $count(SL) $count(other)]
  puts $stream [format "slvt share %.1f%%" [expr {$cells ? 100.0 * $count(SL) / $cells : 0.0}]]
  puts $stream [format "cell area %.1f um2" $area]
  puts $stream [format "utilization %.1f%% of %.0f um2 outside blocks" [expr {100.0 * $area / $free_area}] $free_area]
  close $stream
  set stream [open $report]
  puts -nonewline [read $stream]
  close $stream
}

# Print insertion delay and skew per clock at each corner
# The derates are taken off first, so that the skew is the tree's own, and the session times without them after.
proc report_clock_trees {corners} {
  unset_timing_derate
  foreach corner $corners {
    puts "clock trees at $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}

# Return the router's rule violations, written to a report
proc count_drc {report} {
  drt::check_drc -output_file $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL" || $category eq ""} {
    fail "the rule check stored no markers"
  }
  return [$category getMarkerCount]
}

# Read each mode's constraints, the first mode into the corners and each other mode into scenes of its own
# Every scene takes the functional block views. A session cannot hold two views of one block: read into the
# same corner, the shift view replaced the functional one in the functional scenes too. Sessions of one mode
# alone (the shift ECO and the final timing) read that mode's views.
proc read_modes {modes corners} {
  set main [lindex $modes 0]
  foreach {mode file} $modes {
    read_sdc_strict $file $mode
    if {$mode ne $main} {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [kit_liberty_files $corner]
      }
    }
  }
  set_mode $main
}

# Read each mode's constraints again once the trees are built
# The port delays follow the mean clock arrival, which only a built tree gives.
proc reread_modes {modes} {
  set ::clock_tree_built 1
  foreach {mode file} $modes {
    read_sdc -mode $mode $file
  }
  set_mode [lindex $modes 0]
}

# Return the worst slack over every scene of every mode
proc worst_slack_all {delay} {
  set worst ""
  foreach scene [sta::scenes] {
    set slack [worst_slack -$delay -scene [$scene name]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write setup at SS and hold at FF in the functional mode, and hold at both corners in shift
proc report_stage_slacks {stage} {
  global report_dir
  report_clock_slacks $report_dir/${stage}_setup.txt max SS
  report_clock_slacks $report_dir/${stage}_hold.txt min FF
  set_mode shift
  report_clock_slacks $report_dir/${stage}_shift_hold_SS.txt min shift_SS
  report_clock_slacks $report_dir/${stage}_shift_hold_FF.txt min shift_FF
  set_mode func
}
