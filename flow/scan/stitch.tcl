# Scan chain stitching

source [file join [file dirname [file dirname [file normalize [info script]]]] common scan.tcl]

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# Collect scan flops with their trees and places
set flops {}
array set tree {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  lappend flops $name
  set tree($name) [clock_root [$inst findITerm CLK]]
}
if {[llength $flops] == 0} {
  puts "ERROR: no scan flops to stitch"
  exit 1
}

# Find synchronizer first stages and the second stage that each feeds
array set second_stage [find_first_stages tree]
puts "scan stitch: [llength $flops] scan flops, [array size second_stage] synchronizer first stages"

# Order each tree by bands of rows, alternating direction
array set members {}
foreach name $flops {
  lappend members($tree($name)) $name
}
set keyed_trees {}
foreach root [array names members] {
  set sum 0.0
  foreach name $members($root) {
    set sum [expr {$sum + [lindex [[$block findInst $name] getLocation] 0]}]
  }
  lappend keyed_trees [list [expr {$sum / [llength $members($root)]}] $root]
}
set second_names {}
foreach {first second} [array get second_stage] {
  lappend second_names $second
}
set order {}
foreach keyed [lsort -real -index 0 $keyed_trees] {
  set root [lindex $keyed 1]
  set keyed_flops {}
  foreach name $members($root) {
    lassign [[$block findInst $name] getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed_flops [list $band $key $name]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed_flops]] {
    set name [lindex $item 2]
    if {[lsearch -exact $second_names $name] >= 0} {
      continue
    }
    lappend order $name
    # Keep each second stage right behind its first stage, so that no chain ends on a first stage.
    if {[info exists second_stage($name)]} {
      lappend order $second_stage($name)
    }
  }
}
if {[llength $order] != [llength $flops]} {
  puts "ERROR: chain order holds [llength $order] of [llength $flops] scan flops"
  exit 1
}

# Find the free scan ports
proc free_scan_ports {} {
  global block
  set pairs {}
  for {set bit 0} {1} {incr bit} {
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      break
    }
    set in_net [$in_port getNet]
    set in_free [expr {$in_net eq "NULL" || [llength [$in_net getITerms]] == 0}]
    set out_net [$out_port getNet]
    set out_free 1
    if {$out_net ne "NULL"} {
      set source [source_cell $out_net]
      if {$source ne "NULL" && ![string match "TIE*" [[$source getMaster] getName]]} {
        set out_free 0
      }
    }
    if {$in_free && $out_free} {
      lappend pairs $bit
    }
  }
  return $pairs
}
set chain_bits [free_scan_ports]
set chain_count [llength $chain_bits]
if {$chain_count == 0} {
  puts "ERROR: no free scan_in and scan_out pair"
  exit 1
}

# Split the other trees and the core tree evenly, so that every chain ends on a core flop
set core_order {}
set other_order {}
foreach name $order {
  if {[tree_port $tree($name)] eq "core_clk"} {
    lappend core_order $name
  } else {
    lappend other_order $name
  }
}
if {[llength $core_order] < $chain_count} {
  puts "ERROR: [llength $core_order] core clock flops for $chain_count chains"
  exit 1
}

# Cut a list into pieces of even length, never after a first stage
proc cut_even {names count} {
  global second_stage
  set pieces {}
  set start 0
  set total [llength $names]
  for {set piece 0} {$piece < $count} {incr piece} {
    set end [expr {($piece + 1) * $total / $count - 1}]
    while {$end >= $start && $end < $total - 1 && [info exists second_stage([lindex $names $end])]} {
      incr end
    }
    lappend pieces [lrange $names $start $end]
    set start [expr {$end + 1}]
  }
  return $pieces
}
set chains {}
foreach other [cut_even $other_order $chain_count] core [cut_even $core_order $chain_count] {
  lappend chains [concat $other $core]
}

# Return the output net of a scan element, making one if needed
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Return the net of a port, making one if needed
proc port_net {port} {
  global block
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

# Wire each chain, with a lockup latch where it changes tree
set report [open $report_dir/scan_chains.txt w]
set lockups 0
foreach chain $chains bit $chain_bits {
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set previous_net [port_net $in_port]
  set previous_tree ""
  set chain_lockups 0
  foreach name $chain {
    set inst [$block findInst $name]
    if {$previous_tree ne "" && $previous_tree ne $tree($name)} {
      # Hold the previous bit through the high phase of its own clock, because the next tree may clock later.
      set previous_inst [$block findInst $previous_name]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${bit}_$chain_lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${bit}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    set previous_tree $tree($name)
    set previous_name $name
  }

  # Drive scan_out through a buffer, away from any functional port
  set out_net [$out_port getNet]
  if {$out_net ne "NULL"} {
    $out_port disconnect
    sweep_dead_net $out_net
  }
  set out_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$bit"]
  [$out_buffer findITerm A] connect $previous_net
  set out_net [odb::dbNet_create $block "scan_out_${bit}_net"]
  [$out_buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  lassign [[$block findInst $previous_name] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  set lockups [expr {$lockups + $chain_lockups}]
  puts "scan chain $bit: [llength $chain] flops, $chain_lockups lockup latches, [lindex $chain 0] to [lindex $chain end]"
  puts $report "chain $bit scan_in\[$bit\] scan_out\[$bit\] flops [llength $chain] lockups $chain_lockups"
  foreach name $chain {
    puts $report "  $name $tree($name)"
  }
}
close $report
puts "scan stitch: $chain_count chains, $lockups lockup latches"
