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

# Take the slices' scan clock pins off the scan_clk port while the trees are built
# In shift mode every register of a slice runs on this pin. Fed from the port, the slices shifted 230 ps ahead
# of the top's registers, which take scan_clk through the core clock mux and tree. Each pin therefore joins its
# slice's core clock pin once the tree stands, so that the slices shift on the same arrivals as they run. In
# functional mode a slice ignores its scan clock, and in test mode the core clock is scan_clk.
set slice_scan_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "raim_slice"} {
    [$inst findITerm scan_clk] disconnect
    lappend slice_scan_clocks $inst
  }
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

# Join each slice's scan clock pin to its core clock pin
# Joined right after the tree was built, the pins ended on other leaves of the tree, 78 ps
# after the top's registers, where the core clock pins stood 92 ps ahead of them.
foreach inst $slice_scan_clocks {
  [$inst findITerm scan_clk] connect [[$inst findITerm core_clk] getNet]
}
foreach inst $slice_scan_clocks {
  set core_net [[$inst findITerm core_clk] getNet]
  set scan_net [[$inst findITerm scan_clk] getNet]
  if {$scan_net ne $core_net} {
    fail "[$inst getName]/scan_clk is on [$scan_net getName], not on [$core_net getName]"
  }
}
puts "slice scan clocks: [llength $slice_scan_clocks] on their core clock pins' nets"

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
