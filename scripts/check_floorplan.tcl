# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/setup.tcl
source $root/flow/common/scan.tcl

set faults 0
proc fault {message} {
  global faults
  puts "FAIL: $message"
  incr faults
}
proc pass {message} {
  puts "ok: $message"
}

# Read the placed design from its DEF
read_kit_liberty SS
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
if {$design eq "raim_top"} {
  read_lef [env_or SLICE_DIR build/raim_slice]/raim_slice.lef
}
set def_file [env_or PLACED_DEF $build_dir/placed.def]
if {![file exists $def_file]} {
  puts "ERROR: no placed design $def_file"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "ERROR: $def_file holds [$block getName], not $design"
  exit 1
}

# Apply a faulty edit from a test case
if {[info exists ::env(CHECK_CASE)]} {
  puts "applying test case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Return the edge on which a pin lies
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# Check the side of every pin that matches a pattern
proc check_pin_side {pattern edge {x0 ""} {x1 ""}} {
  global block
  set count 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set side [pin_edge $bterm]
    set box [$bterm getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$side ne $edge || ($x0 ne "" && ($centre < $x0 || $centre > $x1))} {
      if {$wrong < 5} {
        fault "pin [$bterm getName] on the $side edge at x $centre, wanted $edge $x0 $x1"
      }
      incr wrong
    }
  }
  if {$count == 0} {
    fault "no pin matches $pattern"
  } elseif {$wrong == 0} {
    pass "$count pins $pattern on the $edge edge $x0 $x1"
  } else {
    fault "$wrong of $count pins $pattern misplaced"
  }
}

# Read a routing limit of the level
proc limit_value {key} {
  global root design
  set stream [open $root/signoff/$design.limits.toml]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$key\\s*=\\s*\"(M\[0-9\])\"" $text -> value]} {
    puts "ERROR: no $key in signoff/$design.limits.toml"
    exit 1
  }
  return $value
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Check utilization
set cell_area [std_cell_area]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$design eq "raim_slice"} {
  if {$utilization < 55.0 || $utilization > 65.0} {
    fault [format "slice utilization %.1f%%, outside 55 to 65%%" $utilization]
  } else {
    pass [format "slice utilization %.1f%% of %.0f um2" $utilization $core_area]
  }
} else {
  pass [format "top utilization of its own cells %.1f%% of %.0f um2" $utilization $core_area]
}

# Check routing layers against the limits and the flow
set top_layer [limit_value top_layer]
set supply_layer [limit_value top_supply_layer]
set level_dir [expr {$design eq "raim_slice" ? "slice" : "top"}]
set stream [open $root/flow/$level_dir/place.tcl]
set place_text [read $stream]
close $stream
if {![regexp {set_layout_rules (M[0-9])} $place_text -> flow_layer]} {
  fault "flow/$level_dir/place.tcl sets no routing layers"
} elseif {$flow_layer ne $top_layer} {
  fault "flow routes up to $flow_layer, the limit is $top_layer"
} else {
  pass "flow routes up to $flow_layer, as the limit"
}
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsearch -exact $supply_layers $layer] < 0} {
          lappend supply_layers $layer
        }
      } elseif {[layer_number $layer] > [layer_number $top_layer]} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fault "$high_pins signal pins above $top_layer"
} else {
  pass "signal pins at or below $top_layer"
}
if {$supply_layers ne [list $supply_layer]} {
  fault "supply pins on {$supply_layers}, wanted $supply_layer"
} else {
  pass "supply pins on $supply_layer"
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $supply_layer]} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  fault "$high_wires supply wires above $supply_layer"
} else {
  pass "supply wires at or below $supply_layer"
}

# Check pin sides
if {$design eq "raim_slice"} {
  foreach pattern {phy_rx_data* phy_tx_data* rx_clk* rx_rst_n* tx_clk tx_rst_n} {
    check_pin_side $pattern bottom
  }
  foreach pattern {dsk_* wr_* rd_* err_* mark_* cfg_* scan_* core_clk core_rst_n} {
    check_pin_side $pattern top
  }
}

# Check slices, channels, macros and the keep-out
if {$design eq "raim_top"} {
  set slices {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "raim_slice"} {
      regexp {u_slice_([0-7])$} [$inst getName] -> index
      lappend slices [list $index $inst]
    } elseif {$master eq "fakeregfile_128x64"} {
      lappend macros $inst
    }
  }
  if {[llength $slices] != 8} {
    fault "[llength $slices] slices, not 8"
  }
  set slices [lsort -integer -index 0 $slices]
  array unset slice_box
  foreach item $slices {
    lassign $item index inst
    set box [$inst getBBox]
    set slice_box($index) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$inst getOrient] ne "R0"} {
      fault "slice $index has orientation [$inst getOrient]"
    }
  }
  set keepout_x0 [expr {($die_x1 - 30.0) / 2.0}]
  set keepout_x1 [expr {$keepout_x0 + 30.0}]
  set keepout_y1 20.0
  foreach {left right} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set gap [expr {[lindex $slice_box($right) 0] - [lindex $slice_box($left) 2]}]
    if {$gap > 10.0 || $gap < 0} {
      fault [format "channel between slices %d and %d is %.3f um" $left $right $gap]
    }
  }
  pass "channels between slices checked against 10 um"
  if {[lindex $slice_box(3) 2] > $keepout_x0 || [lindex $slice_box(4) 0] < $keepout_x1} {
    fault "slices 3 and 4 reach into the keep-out"
  } else {
    pass [format "keep-out %.3f to %.3f um between slices 3 and 4" $keepout_x0 $keepout_x1]
  }
  for {set index 0} {$index < 8} {incr index} {
    lassign $slice_box($index) x0 y0 x1 y1
    if {$y0 > 10.0} {
      fault "slice $index stands $y0 um above the bottom edge"
    }
  }

  # Check each macro pair above its slice with pins facing
  set macro_faults $faults
  for {set index 0} {$index < 8} {incr index} {
    lassign $slice_box($index) x0 y0 x1 y1
    set above {}
    foreach inst $macros {
      set box [$inst getBBox]
      set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$centre > $x0 && $centre < $x1 && [um [$box yMin]] >= $y1} {
        lappend above [list [um [$box xMin]] $inst]
      }
    }
    if {[llength $above] != 2} {
      fault "slice $index has [llength $above] macros above it, not 2"
      continue
    }
    lassign [lsort -real -index 0 $above] left right
    set left_inst [lindex $left 1]
    set right_inst [lindex $right 1]
    if {[$left_inst getOrient] ne "MY" || [$right_inst getOrient] ne "R0"} {
      fault "macros over slice $index are [$left_inst getOrient] and [$right_inst getOrient], wanted MY and R0 with pins facing"
    }
  }
  if {$faults == $macro_faults} {
    pass "8 macro pairs above their slices, MY and R0 with pins facing"
  }

  # Check that nothing below M6 enters the keep-out
  set intruders 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getBBox] xMin] < [dbu $keepout_x1] && [[$inst getBBox] xMax] > [dbu $keepout_x0] && [[$inst getBBox] yMin] < [dbu $keepout_y1]} {
      incr intruders
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[layer_number [$layer getName]] < 6 && [$wire xMin] < [dbu $keepout_x1] && [$wire xMax] > [dbu $keepout_x0] && [$wire yMin] < [dbu $keepout_y1]} {
          incr intruders
        }
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [dbu $keepout_x1] && [$box xMax] > [dbu $keepout_x0] && [$box yMin] < [dbu $keepout_y1]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fault "$intruders cells, rows or supply wires below M6 in the keep-out"
  } else {
    pass "keep-out free of cells, rows and supply wires below M6"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [dbu $keepout_x0] && [$box xMax] >= [dbu $keepout_x1] && [$box yMax] >= [dbu $keepout_y1]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {[lsearch -exact $blocked $layer] < 0} {
      fault "no routing blockage on $layer over the keep-out"
    }
  }
  pass "routing blockages over the keep-out: [lsort -unique $blocked]"

  # Check top pin sides
  for {set index 0} {$index < 8} {incr index} {
    lassign $slice_box($index) x0 y0 x1 y1
    set low [expr {80 * $index}]
    check_pin_side "phy_rx_data\\\[$low\\\]" bottom $x0 $x1
    check_pin_side "tx_clk\\\[$index\\\]" bottom $x0 $x1
    set low [expr {64 * $index}]
    check_pin_side "cache_rd_data\\\[$low\\\]" top $x0 $x1
    check_pin_side "cache_wr_data\\\[[expr {$low + 63}]\\\]" top $x0 $x1
  }
  check_pin_side phy_* bottom
  check_pin_side rx_* bottom
  check_pin_side core_clk top [lindex $slice_box(3) 2] [lindex $slice_box(4) 0]
  check_pin_side cache_* top
  check_pin_side ahb_* left
  check_pin_side scan_* left
}

# Return the scan input or lockup latch that a net reaches through buffers, or a scan_out port name
proc next_scan_element {net {depth 40}} {
  global buffer_pattern
  set found ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI"} {
      return $iterm
    }
    if {$pin eq "D" && [string match "DLL*" $master]} {
      return $iterm
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [string match "scan_in*" $pin]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp $buffer_pattern [[$inst getMaster] getName]]} {
      set found [next_scan_element [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Trace every chain from its scan_in to its scan_out
set scan_flops 0
set flop_tree {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    incr scan_flops
    dict set flop_tree [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
array set tree $flop_tree
array set second_stage [find_first_stages tree]
set chained 0
set chains 0
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set length 0
  set segments 0
  set last ""
  set last_tree ""
  set lockup_pending 0
  set visited [dict create]
  while {1} {
    set next [next_scan_element $net]
    if {$next eq "" || [string match "scan_out*" $next]} {
      set end_port $next
      break
    }
    set inst [$next getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      fault "chain $bit loops at $name"
      break
    }
    dict set visited $name 1
    set pin [[$next getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      # Follow the chain through the block, which ends on the block's own clock tree
      if {![regexp {\[([0-9]+)\]$} $pin -> index] || [$inst findITerm "scan_out\[$index\]"] eq "NULL"} {
        fault "chain $bit enters [$inst getName]/$pin, which has no scan_out of that bit"
        set end_port ""
        break
      }
      set last_tree "block $name"
      set last "$name/scan_out\[$index\]"
      set lockup_pending 0
      incr segments
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } elseif {$pin eq "D"} {
      set lockup_pending 1
      set net [[$inst findITerm Q] getNet]
    } else {
      if {$last_tree ne "" && $tree($name) ne $last_tree && !$lockup_pending} {
        fault "chain $bit passes from $last to $name between clock trees without a lockup latch"
      }
      set lockup_pending 0
      set last_tree $tree($name)
      set last $name
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set end_port ""
      break
    }
  }
  if {$length == 0 && $segments == 0} {
    continue
  }
  incr chains
  incr chained $length
  if {$end_port ne "scan_out\[$bit\]"} {
    fault "chain from scan_in\[$bit\] ends at '$end_port', not scan_out\[$bit\]"
  }
  if {[string match "block *" $last_tree]} {
    fault "chain $bit ends at $last, with no flop of this level behind it"
  } elseif {[info exists second_stage($last)]} {
    fault "chain $bit ends on synchronizer first stage $last"
  } elseif {[tree_port $tree($last)] ne "core_clk"} {
    fault "chain $bit ends on $last, outside the core clock tree"
  }
  puts "chain $bit: $length flops and $segments block chains, from scan_in\[$bit\] to $end_port, last $last"
}
# Every slice chain runs on through the top at the top level
set wanted_chains [expr {$design eq "raim_top" ? 36 : 4}]
if {$chains != $wanted_chains} {
  fault "$chains chains, not $wanted_chains"
}
if {$chained != $scan_flops} {
  fault "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "$chains chains hold all $scan_flops scan flops"
}

# Check the scan enable buffer tree
set reached 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [$inst findITerm SI] ne "NULL"} {
      incr reached
    } elseif {[regexp $buffer_pattern [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$reached != $scan_flops} {
  fault "scan_en reaches $reached of $scan_flops scan flops through buffers"
} elseif {$widest > 64} {
  fault "scan_en tree has a net of $widest loads"
} else {
  pass "scan_en reaches all scan flops over a buffer tree, at most $widest loads a net"
}

if {$faults > 0} {
  puts "check_floorplan: $design FAILED with $faults faults"
  exit 1
}
puts "check_floorplan: $design passed"
exit 0
