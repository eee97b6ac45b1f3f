# Liberty view check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/setup.tcl

set mode [env_or MODE func]
set view_dir [env_or VIEW_DIR build/views/$design]
set corners [env_or CORNERS {SS TT FF}]
set abstract [env_or VIEW_LEF $view_dir/$design.lef]

set faults 0
proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}

# Take the signal pins of the abstract
if {![file readable $abstract]} {
  fail "missing input $abstract"
}
set stream [open $abstract]
set lef_pins {}
set pin ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*PIN (\S+)$} $line -> pin]} {
    dict set lef_pins $pin SIGNAL
  } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
    dict set lef_pins $pin $use
  }
}
close $stream
set signal_pins [lsort [dict keys [dict filter $lef_pins value SIGNAL]]]
puts "liberty: $abstract has [llength $signal_pins] signal pins"

# Return the rise values of each clock pin's clock tree paths at the table index nearest a slew
proc clock_tree_paths {file slew} {
  set stream [open $file]
  set templates [dict create]
  set found [dict create]
  set template ""
  set pin ""
  set kind ""
  set table ""
  foreach line [split [read $stream] \n] {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {index_1\s*\("([^"]+)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
      set table ""
    } elseif {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> table]} {
    } elseif {$kind ne "" && $table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      set index [dict get $templates $table]
      set best 0
      for {set i 0} {$i < [llength $index]} {incr i} {
        if {abs([lindex $index $i] - $slew) < abs([lindex $index $best] - $slew)} {
          set best $i
        }
      }
      dict set found $pin $kind [lindex [split $values ,] $best]
      dict set found $pin slew [lindex $index $best]
      set kind ""
      set table ""
    }
  }
  close $stream
  return $found
}

# Read each corner's view and count its arcs by role
set counts [dict create]
set insertion [dict create]
foreach corner $corners {
  set file $view_dir/${design}_${mode}_$corner.lib
  if {![file readable $file]} {
    fault "missing view $file"
    continue
  }
  if {[catch {read_liberty $file} message]} {
    fault "$file does not read: $message"
    continue
  }
  set cell ""
  foreach candidate [get_lib_cells -quiet */$design] {
    if {[file normalize [$candidate filename]] eq [file normalize $file]} {
      set cell $candidate
    }
  }
  if {$cell eq ""} {
    fault "$file has no cell $design"
    continue
  }

  # Compare the pins with the abstract
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_pwr_gnd]} {
      lappend pins [$port name]
    }
  }
  $iterator finish
  set pins [lsort $pins]
  foreach pin $signal_pins {
    if {[lsearch -sorted $pins $pin] < 0} {
      fault "$corner: abstract pin $pin is missing from the view"
    }
  }
  foreach pin $pins {
    if {[lsearch -sorted $signal_pins $pin] < 0} {
      fault "$corner: view pin $pin is not in the abstract"
    }
  }

  # Count arcs and the outputs that some arc reaches
  set roles [dict create]
  set driven {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role] [llength [$arcs timing_arcs]]
    if {[$arcs role] in {"Reg Clk to Q" combinational}} {
      lappend driven [[$arcs to] name]
    }
  }
  set undriven {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output" && [lsearch -exact $driven [get_name $pin]] < 0} {
      lappend undriven [get_name $pin]
    }
  }
  dict set counts $corner $roles
  puts [format "liberty: %s %s %s: %d pins, %d outputs with no arc, arcs %s" $design $mode $corner [llength $pins] [llength $undriven] \
    [join [lmap {role count} $roles { format "%s %d" $role $count }] ", "]]
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fault "$corner: no $role arcs"
    }
  }
  dict set insertion $corner [clock_tree_paths $file 20]
  if {[llength $undriven] > 0} {
    puts "liberty: $corner outputs with no arc: [join [lsort $undriven] { }]"
  }
}

# Every corner has the same arcs
set reference [lindex $corners 0]
if {[dict exists $counts $reference]} {
  foreach corner [lrange $corners 1 end] {
    if {![dict exists $counts $corner]} {
      continue
    }
    foreach role [lsort -unique [concat [dict keys [dict get $counts $reference]] [dict keys [dict get $counts $corner]]]] {
      set here [expr {[dict exists $counts $corner $role] ? [dict get $counts $corner $role] : 0}]
      set there [expr {[dict exists $counts $reference $role] ? [dict get $counts $reference $role] : 0}]
      if {$here != $there} {
        fault "$corner has $here $role arcs, $reference has $there"
      }
    }
  }
}

# List each clock's insertion
set lines [list [format "%-14s %6s %s" clock slew_ps [join [lmap corner $corners { format "%15s" "$corner min-max" }] ""]]]
set clocks [lsort -unique [concat {*}[lmap corner [dict keys $insertion] { dict keys [dict get $insertion $corner] }]]]
foreach clock $clocks {
  set cells {}
  set slew -
  foreach corner $corners {
    if {[dict exists $insertion $corner $clock max]} {
      set slew [dict get $insertion $corner $clock slew]
      lappend cells [format "%15s" "[dict get $insertion $corner $clock min]-[dict get $insertion $corner $clock max]"]
    } else {
      lappend cells [format "%15s" -]
    }
  }
  lappend lines [format "%-14s %6s %s" $clock $slew [join $cells ""]]
}
puts "liberty: clock insertion of $design in $mode mode, ps, from the views' clock tree paths with the 5% derates"
foreach line $lines {
  puts "  $line"
}
if {$design eq "raim_top"} {
  puts "liberty: the arcs of raim_top through fakeregfile_128x64 rest on its typical view and are estimates"
}

if {$faults > 0} {
  puts "check_views_liberty: $design $mode FAIL with $faults faults"
  exit 1
}
puts "check_views_liberty: $design $mode PASS"
exit 0
