# Scan chain tails

source [file join [file dirname [file dirname [file normalize [info script]]]] common scan.tcl]

set block [ord::get_db_block]
set tail_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Find the root of the core clock tree
array set root_flops {}
foreach name [array names tree] {
  incr root_flops($tree($name))
}
set core_root ""
set core_root_flops 0
foreach root [array names root_flops] {
  if {[tree_port $root] eq "core_clk" && $root_flops($root) > $core_root_flops} {
    set core_root $root
    set core_root_flops $root_flops($root)
  }
}
if {$core_root eq ""} {
  puts "ERROR: scan tails: no flop on the core clock tree"
  exit 1
}
set core_root_net [$block findNet $core_root]

# Gather the tails in a region beside the scan_out pins
set tail_y0 ""
set tail_y1 ""
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$tail_y0 eq "" || $y < $tail_y0} {
    set tail_y0 $y
  }
  if {$tail_y1 eq "" || $y > $tail_y1} {
    set tail_y1 $y
  }
}
set core [$block getCoreArea]
set tail_margin [dbu 4.32]
set tail_box [list [$core xMin] [expr {max([$core yMin], $tail_y0 - $tail_margin)}] \
  [expr {[$core xMin] + [dbu 12.96]}] [expr {min([$core yMax], $tail_y1 + $tail_margin)}]]
set tail_region [odb::dbRegion_create $block scan_tails]
odb::dbBox_create $tail_region {*}$tail_box
set tail_group [odb::dbGroup_create $tail_region scan_tails]

# Place a cell in the tail region at the height of a pin
proc place_in_tails {inst bterm} {
  global tail_group tail_box
  set box [$bterm getBBox]
  set y [expr {max([lindex $tail_box 1], min([lindex $tail_box 3] - [dbu 0.27], ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation [expr {[lindex $tail_box 0] + [dbu 2.16]}] $y
  $inst setPlacementStatus PLACED
  $tail_group addInst $inst
}

# End each chain on a tail flop and drive its port from the tail
# In functional mode scan_out is timed like a core output, and a slice's last flop lies up to 580 um from these
# pins. The tail loads a constant in functional mode, so scan_out then only carries the path from the tail.
set tails 0
set tail_lockups 0
set report [open $report_dir/scan_tails.txt w]
for {set bit 0} {[$block findBTerm "scan_out\[$bit\]"] ne "NULL"} {incr bit} {
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    puts "ERROR: scan tails: scan_out\[$bit\] is not driven"
    exit 1
  }
  set driver [driver_iterm $out_net]
  if {$driver eq "NULL"} {
    puts "ERROR: scan tails: scan_out\[$bit\] has no driver"
    exit 1
  }
  set driver_inst [$driver getInst]
  set lockup_clock ""
  if {[[$driver_inst getMaster] isBlock]} {
    # Chain through a slice, which ends on the slice's core clock tree
    set end_net $out_net
    $out_port disconnect
    set lockup_clock [[$driver_inst findITerm core_clk] getNet]
    set from "[$driver_inst getName]/[[$driver getMTerm] getName]"
  } elseif {[$driver_inst getName] eq "scan_out_buffer_$bit"} {
    # Own chain, which ends on a core clock flop
    set end_net [[$driver_inst findITerm A] getNet]
    $out_port disconnect
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $out_net
    set from [[[driver_iterm $end_net] getInst] getName]
  } else {
    puts "ERROR: scan tails: scan_out\[$bit\] is driven by [$driver_inst getName], not a chain"
    exit 1
  }

  # Hold the slice's last bit through the high phase of its clock, because the slice tree clocks later than the top's
  if {$lockup_clock ne ""} {
    set latch [odb::dbInst_create $block $lockup_master "scan_tail_lockup_$bit"]
    [$latch findITerm D] connect $end_net
    [$latch findITerm CLK] connect $lockup_clock
    set latch_net [odb::dbNet_create $block "scan_tail_lockup_${bit}_q"]
    [$latch findITerm Q] connect $latch_net
    set pin_box [$driver getBBox]
    $latch setLocation [$pin_box xMin] [expr {[$pin_box yMin] + [dbu 1.08]}]
    $latch setPlacementStatus PLACED
    set end_net $latch_net
    incr tail_lockups
  }

  # Add the tail flop with its functional input held low
  set tail [odb::dbInst_create $block $tail_master "scan_tail_$bit"]
  set tie [odb::dbInst_create $block $tie_master "scan_tail_tie_$bit"]
  set tie_net [odb::dbNet_create $block "scan_tail_${bit}_d"]
  [$tie findITerm L] connect $tie_net
  [$tail findITerm D] connect $tie_net
  [$tail findITerm SI] connect $end_net
  [$tail findITerm SE] connect $scan_en_net
  [$tail findITerm CLK] connect $core_root_net
  set tail_net [odb::dbNet_create $block "scan_tail_${bit}_qn"]
  [$tail findITerm QN] connect $tail_net

  # Drive the port through a buffer
  set out_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$bit"]
  [$out_buffer findITerm A] connect $tail_net
  set port_net [odb::dbNet_create $block "scan_out_${bit}_net"]
  [$out_buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  # Keep a slice chain's tail by its lockup latch, since the latch passes the slice's bit late in the cycle
  # With the tail at the pins, the latch drove 570 um of wire on the 3:1 die and missed setup by 42 ps.
  if {$lockup_clock ne ""} {
    foreach inst [list $tail $tie] {
      $inst setLocation [$pin_box xMin] [expr {[$pin_box yMin] + [dbu 2.16]}]
      $inst setPlacementStatus PLACED
    }
    place_in_tails $out_buffer $out_port
  } else {
    foreach inst [list $tail $tie $out_buffer] {
      place_in_tails $inst $out_port
    }
  }
  puts $report "scan_out\[$bit\] tail scan_tail_$bit after $from[expr {$lockup_clock ne "" ? " and scan_tail_lockup_$bit" : ""}]"
  incr tails
}
close $report
puts "scan tails: $tails chains end on a tail flop clocked by $core_root, $tail_lockups behind a lockup latch"
