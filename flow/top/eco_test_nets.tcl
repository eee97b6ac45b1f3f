# Top test control slew ECO on the routed layout

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $::env(PNR_STEPS)

# Read the functional mode at SS, the corner with the slowest edges
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
read_kit_corners SS
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc_strict [env_or SDC_FILE constraints/raim_top.func.sdc]
set_layout_rules M7

# Free the test controls of their case analysis
# Both modes hold scan_en and test_mode constant, and the timer gives a constant net no edge, so no repair saw
# the nets that they drive. Sign-off, which judges slew on every net, read 521.5 ps at the test enable of the
# write buffer's read clock gates, behind one AND2 of test_mode and scan_en, against the limit of 320 ps. Both
# are static in each mode, so their paths are false here.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_false_path -from [get_ports $port]
}

# Return the nets that the test controls drive, through cells whose inputs all come from them
proc test_control_nets {ports} {
  set block [ord::get_db_block]
  set in_cone [dict create]
  set queue {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    dict set in_cone $net 1
    lappend queue $net
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs_in_cone 1
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        } elseif {[$pin getNet] eq "NULL" || ![dict exists $in_cone [$pin getNet]]} {
          set inputs_in_cone 0
        }
      }
      if {$inputs_in_cone && $output ne "NULL" && ![dict exists $in_cone $output]} {
        dict set in_cone $output 1
        lappend queue $output
      }
    }
  }
  return [dict keys $in_cone]
}

# Return the loads of a set of nets
proc net_loads {nets} {
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $loads
}

# Return the loads over their slew limit, from the timer's list of violators
proc loads_over {loads report} {
  report_check_types -max_slew -violators > $report
  set violators [dict create]
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set violators $pin [list $limit $slew]
    }
  }
  close $stream
  set over {}
  foreach load $loads {
    if {[dict exists $violators $load]} {
      lappend over "$load [dict get $violators $load]"
    }
  }
  return $over
}

# Collect the test control nets and hold every other net untouched
set cone_nets [test_control_nets {scan_en test_mode}]
set cone_loads [net_loads $cone_nets]
set in_cone [dict create]
foreach net $cone_nets {
  dict set in_cone $net 1
}
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && ![dict exists $in_cone $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "test control nets: [llength $cone_nets] nets, [llength $cone_loads] loads, [llength $held] other nets held"

# Measure the loads before the repair
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args
set over [loads_over $cone_loads $report_dir/test_nets_slew_before.txt]
puts "test control loads over their slew limit before the repair: [llength $over]"
foreach line $over {
  puts "  $line"
}

# Repair the slew of the test control nets and route them again
# Setup is aimed at -1 ns and hold is left out, so that this round repairs limits alone on these nets. The
# timing of the result is read again by the final stage.
if {[llength $over] > 0} {
  routed_eco -setup_margin -1000 -skip_hold -slew_margin [env_or TEST_NET_SLEW_MARGIN 10] -extract $extract_args \
    -route [list -bottom_routing_layer M2 -top_routing_layer M7]
}
foreach net $held {
  $net setDoNotTouch 0
}

# Return the signal nets of the markers of a rule check report, and of every cell within reach of a marker (um)
# Clock nets keep their wires.
proc nets_near_markers {report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report]
  set names {}
  set boxes {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
        [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
    }
  }
  close $stream
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "rule check report $report names net $name, which the layout does not hold"
    }
    lappend nets $net
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        break
      }
    }
  }
  set signal_nets {}
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend signal_nets $net
    }
  }
  return $signal_nets
}

# Mend the rule violations that are left, with every net free
# The ECO stages before this one may leave violations for a later route to mend, and a violation between two
# held nets can't be mended by the route above. They lie in the rows between slice 3's top edge and its macros,
# where the ECO packs its buffers under the supply's via stacks from M5 to M2. A plain route leaves the wires
# that it finds sound in place, and on the first layout of this stage it left one short on M2 there; routing
# again only the two nets of each marker, with a new seed in each round, still left one to three in each of five
# rounds. So each round takes the wires of every net of the cells within 1.5 um of a marker, routes them globally
# again and then in detail with a seed of its own; up to five rounds.
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
set drc_report $report_dir/eco_test_held_drc.rpt
set drc_count [count_drc $drc_report]
puts "drc violations with the other nets held: $drc_count"
for {set round 1} {$drc_count > 0 && $round <= 5} {incr round} {
  set nets [nets_near_markers $drc_report 1.5]
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args -or_seed $round -output_drc $report_dir/eco_test_route_drc_$round.rpt
  set drc_report $report_dir/eco_test_mend_drc_$round.rpt
  set drc_count [count_drc $drc_report]
  puts "drc mending round $round: [llength $nets] nets near the markers routed again, $drc_count violations left"
}
save_stage eco_test

# Check every test control load against its slew limit
set cone_nets [test_control_nets {scan_en test_mode}]
set cone_loads [net_loads $cone_nets]
extract_parasitics -for_timing {*}$extract_args
set over [loads_over $cone_loads $report_dir/test_nets_slew.txt]
foreach line $over {
  puts "over its limit: $line"
}
set drc_count [count_drc $report_dir/eco_test_drc.rpt]
puts "test control slew: [llength $cone_nets] nets, [llength $cone_loads] loads, [llength $over] over their limit, drc violations $drc_count"
if {[llength $over] > 0 || $drc_count > 0} {
  fail "[llength $over] test control loads over their slew limit, $drc_count drc violations"
}
puts "test control slew: PASS"
