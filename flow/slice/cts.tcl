# Slice clock trees

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl

# Read both corners and both modes
# Hold is repaired in scan shift as well, where scan_clk reaches every register through the clock muxes.
set corners {SS FF}
set modes [list func [env_or SDC_FILE constraints/raim_slice.func.sdc] \
  shift [env_or SHIFT_SDC_FILE constraints/raim_slice.shift.sdc]]
read_kit_corners $corners
read_db $build_dir/placed.odb
read_modes $modes $corners
set_layout_rules M6

# Buffer the input ports
# Sign-off wants a buffer between every switching input and its logic.
buffer_ports -inputs
# The core clock port feeds its clock mux directly, and buffer_ports leaves clock inputs out.
insert_buffer -net core_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name core_clk_port

# Keep a buffer on every scan input
# Timing repair removed the port buffer of scan_in[2], whose chain starts on a flop, and sign-off failed its
# port_buffers item. Each scan input's buffer is held from the repairs, and one is added where none is.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {![string match {scan_in*} [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  set port_buffer ""
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    set name [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_port -net_name ${name}_port_net
    set port_buffer [[ord::get_db_block] findInst ${name}_port]
  }
  $port_buffer setDoNotTouch 1
}
detailed_placement

# Build the trees
# With the shift mode loaded, scan_clk gets a tree to the clock muxes that is balanced with the trees behind them.
# Trees are built in SLVT buffers. In RVT the slice's core tree took 265 to 292 ps at SS, and the top's 590 ps
# to its own registers, against 595 ps for the two together.
estimate_parasitics -placement
set tree_buffers [env_or CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
unset_dont_use $tree_buffers
# The builder spends skew on data paths unless bounded. The specification allows 100 ps across the top and all
# slices together, so each level's tree keeps to 40 ps.
clock_tree_synthesis -buf_list $tree_buffers -root_buf [env_or CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL] \
  -max_skew [env_or CTS_MAX_SKEW 40]
set_dont_use $tree_buffers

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

# Repair hold in both modes at both corners
# The margin covers the few picoseconds by which hold inside the slice reads worse in flat timing with the top.
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10]

# Legalize and save
detailed_placement
check_placement -verbose
save_stage cts

# Report timing with the trees
estimate_parasitics -placement
report_stage_slacks cts
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $report_dir/cts_paths.txt
report_cell_mix $report_dir/cts_cells.txt
report_clock_trees $corners
