# Top clock trees

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl

# Read both corners and both modes, with the slice views of each corner
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
set corners {SS FF}
set modes [list func [env_or SDC_FILE constraints/raim_top.func.sdc] \
  shift [env_or SHIFT_SDC_FILE constraints/raim_top.shift.sdc]]
read_kit_corners $corners
read_db $build_dir/placed.odb
read_modes $modes $corners
set_layout_rules M7

# Buffer the ports
# Sign-off wants a buffer between every switching port and its logic. Outputs driven straight by a slice pin
# got none from the repairs (64 phy_tx_data bits in the first routed top).
buffer_ports -inputs -outputs
# The core clock port feeds its clock mux directly, and buffer_ports leaves clock inputs out.
insert_buffer -net core_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name core_clk_port
detailed_placement

# Take the slices' scan clock gates off the core clock while the trees are built
# In shift mode every register of a slice runs on its scan_clk pin, which a test_mode gate of the core clock
# drives. Fed from the scan_clk port, the slices shifted 230 ps ahead of the top's registers, and scan_clk pins
# joined to the tree right after it was built ended on other leaves, 78 ps after the top's registers, where the
# core clock pins stood 92 ps ahead of them. Each gate therefore joins its slice's core clock leaf once the tree
# stands, so that the slices shift on the same arrivals as they run. In functional mode the gates hold the pins
# low.
set slice_scan_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "raim_slice"} {
    continue
  }
  set scan_net [[$inst findITerm scan_clk] getNet]
  if {$scan_net eq "NULL"} {
    fail "[$inst getName]/scan_clk is on no net"
  }
  set driver NULL
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne "AND2x2_ASAP7_75t_R"} {
    fail "[$inst getName]/scan_clk is not driven by its test_mode clock gate"
  }
  [$driver findITerm A] disconnect
  lappend slice_scan_gates [list $inst $driver]
}
if {[llength $slice_scan_gates] != 8} {
  fail "[llength $slice_scan_gates] slice scan clock gates found, not 8"
}

# Build the trees
# The slices' views give the insertion inside each slice as its clock pin's tree path, so the builder
# reaches the slice pins that much earlier than the top's own registers.
# Trees are built in SLVT buffers, as in the slice. In RVT the top's registers were reached at 590 ps at SS.
estimate_parasitics -placement
set tree_buffers [env_or CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
unset_dont_use $tree_buffers
# The builder spends skew on data paths unless bounded. With 40 ps allowed, as in the slice, the top's registers
# stood 35 to 50 ps ahead of the slices' registers, and the worst routed paths ran from a slice into the top.
clock_tree_synthesis -buf_list $tree_buffers -root_buf [env_or CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL] \
  -max_skew [env_or CTS_MAX_SKEW 20]
set_dont_use $tree_buffers

# Return the mean late arrival at a set of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no arrival on the clock pins measured"
  }
  return [expr {$sum / $count}]
}

# Delay scan_clk into the fabric clock mux
# In shift mode scan_clk reaches the fabric registers through their small tree and the core registers through
# the large one, about 260 ps apart, and hold repair then padded the fabric-to-core crossings past their 500 ps
# bound in the functional mode. Buffers ahead of the mux's scan input bring the two within 30 ps.
reread_modes $modes
set fabric_pins [all_registers -clock fabric_clk -clock_pins]
set core_pins [all_registers -clock core_clk -clock_pins -edge_triggered]
set_mode shift
estimate_parasitics -placement
set scan_pin [get_pins u_fabric_clock_mux.u_select/B1]
for {set count 0} {$count < 24} {incr count} {
  set gap [expr {[mean_arrival $core_pins] - [mean_arrival $fabric_pins]}]
  if {$gap < 30} {
    break
  }
  insert_buffer -load_pins $scan_pin -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_fabric_delay_$count -net_name scan_fabric_delay_$count
  estimate_parasitics -placement
}
puts [format "scan_clk to the fabric registers: %d buffers, %.1f ps behind the core registers" $count $gap]
set_mode func
detailed_placement

# Delay the clock of the registers that take the slices' lane status and answer flags
# These paths cross up to 320 um of the band and then many levels of link training and mark control, and on the
# routed top of 63ef64b's RTL they missed setup by up to 97.6 ps, while every path from these registers to a
# register outside the group had 66 ps or more in hand. mark_read stays on the tree, since its paths into the
# slices had 27 ps in hand. Each leaf net's share of the group gets one buffer, the slowest of three sizes that
# keeps its mean arrival within 90 ps of the earliest register of the top. With one size for all, 41 to 73 ps
# later, the latest of them stood 111.8 ps after the earliest register once routed, over the 100 ps of skew that
# the core clock may have across the partitions. Within 70 ps, the routed skew was 67.1 ps and setup into link
# training missed by 30 ps at sign-off, so the limit takes most of the skew left.
set status_registers {^u_link_train\.(pop_count|pop_lag|lead_bound|pop_slot|pop_word|dsk_pop|ahead_1|bad_1|live|lane_down|ptr_offset|downstream_start|group_alone|start_ptr|train_state|retrain_done)[\\\[$]}
append status_registers {|^u_mark_ctrl\.(later_answer|later_check|count_valid|count_corrected|mark_error|mark_later_seq)[\\\[$]}
append status_registers {|^u_read_return\.line_error[\\\[$]}
set status_leaves [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp $status_registers [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    fail "status register [$inst getName] has no clock net"
  }
  dict lappend status_leaves [[$clock_iterm getNet] getName] "[$inst getName]/CLK"
}
if {[dict size $status_leaves] == 0} {
  fail "no status register found for the clock delay"
}
reread_modes $modes
estimate_parasitics -placement
set earliest ""
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string match u_slice_* [get_full_name $pin]] && [string is double -strict $arrival] && \
    ($earliest eq "" || $arrival < $earliest)} {
    set earliest $arrival
  }
}
set status_limit [expr {$earliest + [env_or STATUS_CLOCK_SPAN 90]}]
set delay_masters {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set delay_cells {}
set index 0
set moved {}
dict for {leaf names} $status_leaves {
  set pins [get_pins $names]
  set start [mean_arrival $pins]
  insert_buffer -load_pins $pins -buffer_cell [lindex $delay_masters 0] \
    -buffer_name status_clock_delay_$index -net_name status_clock_delay_$index
  incr index
  set first [[ord::get_db_block] findInst [file dirname [lindex $names 0]]]
  set buffer [[[[$first findITerm CLK] getNet] getFirstOutput] getInst]
  foreach master $delay_masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    if {[mean_arrival $pins] <= $status_limit} {
      break
    }
  }
  lappend delay_cells $buffer
  lappend moved [expr {[mean_arrival $pins] - $start}]
}
foreach inst $delay_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts [format "status registers: %d leaf nets, %d buffers, clocks moved %.1f to %.1f ps, limit %.1f ps" \
  [dict size $status_leaves] [llength $delay_cells] [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved] \
  $status_limit]
detailed_placement

# Time the built trees
reread_modes $modes
estimate_parasitics -placement
report_clock_slacks $report_dir/cts_slack_before.txt

# Repair setup in RVT and LVT
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 10]

# Repair what still misses with SLVT as well
if {[worst_slack_all max] < 0} {
  unset_dont_use [get_lib_cells *_SL]
  repair_timing -setup
  set_dont_use [get_lib_cells *_SL]
}

# Repair hold in both modes at both corners, with no margin
# Pads placed here on estimated wires kept 75 to 170 ps of hold slack once routed, and with a 10 ps margin they
# cost 61.4 ps of setup on the AHB crossings and cache inputs. Leaving all hold to the routed layout cost more
# (-93.6 ps). The timing ECO adds what the routed layout still needs.
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0]

# Hang each slice's scan clock gate beside the leaf buffer of its core clock pin
# The gate takes the place of the leaf buffer on the slice's scan clock, so that the slice's scan_clk pin is
# reached with its core_clk pin. Fed from the leaf net itself, the scan_clk pins stood 25 to 36 ps after the
# core_clk pins at FF in shift mode, and the shift ECO padded 1,162 ends into the slices with 3,312 hold buffers,
# which cost 31 ps of functional setup. Fed from the leaf buffer's input net, an AND2x2 still stood 11 to 29 ps
# after them. Each gate is therefore placed beside the leaf buffer and fed from the leaf buffer's input net, in the
# size whose arrival in shift mode comes nearest the core_clk pin's. The net one level up is not tapped: it runs
# only to the leaf buffer's own driver, so a gate beside the leaf buffer drew it out along the band. On the layout
# of 63ef64b slice 0's gate put about 125 um onto the net above the leaf of slices 0 to 3, which took the core clock of
# slices 0 and 1 about 45 ps later than that of slices 4 to 7 and the core clock skew to 120.8 ps.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return NULL
}
set gate_masters [env_or SCAN_GATE_CELLS {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}]
set gate_taps {}
foreach pair $slice_scan_gates {
  lassign $pair inst gate
  set leaf [clock_driver [[$inst findITerm core_clk] getNet]]
  if {$leaf eq "NULL"} {
    fail "[$inst getName]/core_clk is not driven by a clock buffer"
  }
  set taps [list [[$leaf findITerm A] getNet]]
  lassign [$leaf getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gate_taps $taps
}

# Measure each tap and size in shift mode, and keep the nearest
set_mode shift
set best [lrepeat [llength $slice_scan_gates] {}]
foreach level {0} {
  foreach master $gate_masters {
    set db_master [[ord::get_db] findMaster $master]
    foreach pair $slice_scan_gates taps $gate_taps {
      lassign $pair inst gate
      set net [lindex $taps [expr {min($level, [llength $taps] - 1)}]]
      [$gate findITerm A] disconnect
      [$gate findITerm A] connect $net
      $gate swapMaster $db_master
    }
    estimate_parasitics -placement
    set index 0
    foreach pair $slice_scan_gates taps $gate_taps {
      lassign $pair inst gate
      set name [$inst getName]
      set gap [expr {[get_property [get_pins $name/scan_clk] arrival_max_rise] - \
        [get_property [get_pins $name/core_clk] arrival_max_rise]}]
      set kept [lindex $best $index]
      if {[llength $kept] == 0 || abs($gap) < abs([lindex $kept 0])} {
        lset best $index [list $gap $level $master]
      }
      incr index
    }
  }
}
foreach pair $slice_scan_gates taps $gate_taps choice $best {
  lassign $pair inst gate
  lassign $choice gap level master
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect [lindex $taps [expr {min($level, [llength $taps] - 1)}]]
  $gate swapMaster [[ord::get_db] findMaster $master]
  puts [format "slice scan clock gate of %s: %s, %d levels above the core_clk pin, %.1f ps from it" \
    [$inst getName] $master [expr {$level + 1}] $gap]
}
estimate_parasitics -placement
foreach pair $slice_scan_gates {
  lassign $pair inst gate
  set name [$inst getName]
  set gap [expr {[get_property [get_pins $name/scan_clk] arrival_max_rise] - \
    [get_property [get_pins $name/core_clk] arrival_max_rise]}]
  if {abs($gap) > [env_or SCAN_GATE_GAP 30]} {
    fail "[$inst getName]/scan_clk stands [format %.1f $gap] ps from its core_clk pin"
  }
}
set_mode func
puts "slice scan clock gates: [llength $slice_scan_gates] beside the leaf buffers of their slices' core clock pins"

# Legalize and save
detailed_placement
check_placement -verbose
save_stage cts

# Report timing with the trees
estimate_parasitics -placement
report_stage_slacks cts
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $report_dir/cts_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold_paths.txt
report_cell_mix $report_dir/cts_cells.txt
report_clock_trees $corners
