# Top routing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/scan_en_tree.tcl
source $::env(PNR_STEPS)

# Read both corners and both modes with the built trees and the slice views of each corner
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
set corners {SS FF}
set modes [list func [env_or SDC_FILE constraints/raim_top.func.sdc] \
  shift [env_or SHIFT_SDC_FILE constraints/raim_top.shift.sdc]]
read_kit_corners $corners
read_db $build_dir/cts.odb
repair_settings_from_env
set ::clock_tree_built 1
read_modes $modes $corners
set_layout_rules M7

# Reserve routing capacity by layer
# M2 and M3 keep more in hand for the ways into the cells' pins, as in the slice.
set_global_routing_layer_adjustment M2 [env_or ADJUST_M2 0.4]
set_global_routing_layer_adjustment M3 [env_or ADJUST_M3 0.25]
set_global_routing_layer_adjustment M4-M7 [env_or ADJUST_UPPER 0.2]

# Route the late nets and the nets out of the slices first, each within a bound on its length
# The channel between the slices and the macros above them has few free tracks, and the router took nets that
# run along it up over the macros on M7 and back, up to 300 um of wire for 30 um between the pins. On a routed
# top of 63ef64b's RTL, 2,171 nets were longer than 1.6 times their pins' span and 10 um more; a far slice's
# status crossed the band in 467 um of wire for 276 um, and one slice pin drove 309 um for 43 um, 382 ps of slew
# at sign-off. Each net on a path under the slack below, and each net driven by a slice, is bounded to 1.5 times
# the span of its pins and 10 um more. With the bound, 6 of the 355 nets out of the slices over 15 um went round
# once routed, against 50 of 341 without it.
set late_slack [env_or LATE_NET_SLACK 40]
set late_nets [dict create]
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $late_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set late_nets [get_full_name $net] 1
      }
    }
  }
}
set slice_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "raim_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set late_nets [$net getName] 1
      incr slice_nets
    }
  }
}
set bounded 0
foreach name [dict keys $late_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  bound_net_length [get_nets $name] [format %.1f [expr {1.5 * $span + 10.0}]]
  incr bounded
}
puts "late nets: $bounded bounded in length, $slice_nets of them driven by slice pins, paths under $late_slack ps"

# Route globally
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_slacks global

# Repair what the global routes broke
if {[worst_slack_all max] < 0 || [worst_slack_all min] < 0} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage_slacks global
}
# Repair the scan enable tree for slew on the global routes
# Both modes hold scan_en constant, and the timer gives a constant net no edge, so no repair saw the slew of its
# tree. Routed, it reached 373.9 ps at a scan enable pin against the limit of 320 ps, while the estimates of
# placement saw little of it. It is repaired here with scan_en free in functional mode and 10% of each slew limit
# kept for detailed routing. Every other net is held untouched meanwhile: with all nets free, the same repair
# inserted 18,083 buffers for its margin.
set_mode func
unset_case_analysis [get_ports scan_en]
lassign [scan_en_tree] tree_nets tree_pins
set in_tree [dict create]
foreach net $tree_nets {
  dict set in_tree $net 1
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && ![dict exists $in_tree $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "scan enable tree: [llength $tree_nets] nets free, [llength $held] others held"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin [env_or SCAN_EN_SLEW_MARGIN 10]
detailed_placement
global_route -end_incremental
foreach net $held {
  $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage_slacks global
save_stage global_route

# Stop here for a layer trial
if {[env_or ROUTE_STOP ""] eq "global"} {
  exit 0
}

# Check antennas on the global routes
puts "antenna nets at global route: [check_antennas]"

# Route in detail
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt
save_stage routed

# Count what the router left
set drc_count [count_drc $report_dir/route_drc_check.rpt]
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
if {![string is integer -strict $antenna_count]} {
  fail "the antenna check gave no count"
}
puts "drc violations after detailed route: $drc_count"
puts "antenna nets after detailed route: $antenna_count"

# Report extracted timing
# The database is saved first because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_stage_slacks route
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $report_dir/route_paths.txt
report_cell_mix $report_dir/route_cells.txt
report_clock_trees $corners
