# Top scan-shift hold ECO at FF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $::env(PNR_STEPS)

# Read the shift mode at FF alone, as sign-off times it
# With both modes and corners loaded the first ECO read shift hold at FF as met, while this scene alone missed
# by up to 9.9 ps on 155 inputs of the slices. The setup ECO (flow/top/eco_setup.tcl) runs this session again
# on its own result.
set from_stage [env_or ECO_SHIFT_FROM eco_all]
set to_stage [env_or ECO_SHIFT_TO eco]
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
read_kit_corners FF shift
read_db $build_dir/$from_stage.odb
set ::clock_tree_built 1
read_sdc_strict [env_or SHIFT_SDC_FILE constraints/raim_top.shift.sdc]
set_layout_rules M7

# Time the port budgets against the flat run's reference as well (flow/top/flat_reference.tcl)
# The clock arrivals are read on extracted wires.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args
source $flow_dir/top/flat_reference.tcl
set slice_means [read_slice_clock_means [glob $build_dir/clock_means_*.txt]]
flat_reference_budgets scan_clk shift $slice_means FF FF FF FF
hold_reset_release

# Return the registers that a clock pin reaches through buffers
proc clock_registers {pin} {
  set block [ord::get_db_block]
  set registers {}
  set queue [list [[$block findITerm $pin] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# Keep the shift hold pads within the functional crossing bounds
# In shift mode the core and fabric registers share scan_clk, and at FF the fabric registers stood up to 143 ps
# after the core registers, so hold repair padded the AHB crossings until they missed their functional bound of
# 500 ps at SS by up to 77.6 ps on 5 ends. The bound is laid on those paths here, scaled to FF by the ratio of
# their delays at SS and FF (540.4 and 228.4 ps on the worst), so that the pads go where they stay within it.
# It guards this repair alone and stands in no constraint file.
set core_registers [get_cells [clock_registers u_core_clock_mux.u_select/Y]]
set fabric_registers [get_cells [clock_registers u_fabric_clock_mux.u_select/Y]]
puts "crossing guard: [llength $core_registers] core and [llength $fabric_registers] fabric registers"
set crossing_bound [env_or SHIFT_CROSSING_BOUND 200]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $fabric_registers
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_registers -to $core_registers

# Pad the paths that miss, reroute them and extract again
# Shift setup has over 10 ns of room, and the functional timing of the result is read again by the final stage.
# The margin is wider than in the functional rounds because sign-off read -3.6 ps of shift hold at FF on the AHB
# read data into the slave of a layout that this session had left with every shift hold end met.
routed_eco -skip_limits -hold_margin [env_or ECO_SHIFT_HOLD_MARGIN 12] \
  -extract $extract_args -route [list -bottom_routing_layer M2 -top_routing_layer M7]

# Pad the hold ends that the repair leaves
# At FF the fabric registers stand up to 150 ps after the early core registers that launch the AHB read data
# into them, and on the layout of 28795f9 the repair left four such ends 15.8 ps short, with no pad added in its
# later rounds. Each end left gets buffer pairs on the input of its last gate that the short path takes, so that
# the mux's other inputs keep their delay and the crossing guard above stays met.
set pad_margin [env_or ECO_SHIFT_PAD_MARGIN 14]
set pad_cell BUFx2_ASAP7_75t_R
set pad_step 9.0
set pads 0
set block [ord::get_db_block]
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $pad_margin]
  if {[llength $ends] == 0} {
    break
  }
  global_route -start_incremental
  set touched {}
  set index 0
  foreach end $ends {
    set slack [get_property $end slack]
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_property $point pin]
    }
    set load [lindex $pins end]
    if {[llength $pins] >= 4} {
      set gate_input [lindex $pins end-2]
      set port [lindex [split [get_full_name $gate_input] /] end]
      if {[get_property $gate_input direction] eq "input" && $port ne "CLK"} {
        set load $gate_input
      }
    }
    set count [expr {int(ceil(($pad_margin - $slack) / $pad_step))}]
    for {set k 0} {$k < $count} {incr k} {
      set name shift_pad_${round}_${index}_$k
      lappend touched [get_full_name [get_nets -of_objects $load]]
      insert_buffer -load_pins $load -buffer_cell $pad_cell -buffer_name $name -net_name $name
      incr pads
    }
    puts [format "shift pad: %s at %.1f ps, %d buffers before %s" [get_full_name [get_property $end endpoint]] \
      $slack $count [get_full_name $load]]
    incr index
  }
  detailed_placement
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/${to_stage}_pad_drc_$round.rpt
  extract_parasitics -for_timing {*}$extract_args
}
puts "shift pads: $pads buffers"
save_stage $to_stage

# Count what the router left
set drc_count [count_drc $report_dir/${to_stage}_drc.rpt]
puts "drc violations after the timing ECO: $drc_count"
extract_parasitics -for_timing {*}$extract_args
report_clock_slacks $report_dir/${to_stage}_shift_hold_FF.txt min
