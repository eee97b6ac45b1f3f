# Top setup ECO on the routed layout

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $::env(PNR_STEPS)
source [file join [file dirname $::env(PNR_STEPS)] pnr_closing.tcl]

# Read the functional mode at SS and FF with the slice views of each corner
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
read_kit_corners {SS FF}
read_db $build_dir/eco_test.odb
repair_settings_from_env
set ::clock_tree_built 1
read_sdc_strict [env_or SDC_FILE constraints/raim_top.func.sdc]
set_layout_rules M7

# Time the port budgets against both references and hold the reset release as routed
# The same settings as in the first ECO (flow/top/eco.tcl), so that this round keeps the flat run met.
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args
source $flow_dir/top/flat_reference.tcl
set slice_means [read_slice_clock_means [glob $build_dir/clock_means_*.txt]]
flat_reference_budgets core_clk func $slice_means SS SS FF FF
hold_reset_release

# Hold the scan clock tree as routed
# In functional mode scan_clk is no clock, so a first run of this repair took its tree for plain wires. It
# downsized a trunk buffer and added limit buffers there, which put 144 ps onto every shift-mode arrival.
set tree_nets {}
set tree_cells {}
set queue [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend tree_cells [$inst getName]
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
puts "scan clock tree: [llength $tree_nets] nets and [llength $tree_cells] buffers held"

# Hold each slice's scan clock gate and its net to the slice's scan_clk pin as routed
# In functional mode the gate holds that pin low, so its net reads as a plain wire. A run of this repair put a
# long-wire buffer on slice 3's net, which took its scan_clk pin 36.0 ps after its core_clk pin in shift mode
# at SS, over the 30 ps that make check-scan-gates allows (14.3 ps before the repair).
set gate_nets {}
set gate_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm scan_clk] eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm scan_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "hardened block [$inst getName] has no scan_clk net"
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend gate_nets [$net getName]
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      fail "the scan_clk net of [$inst getName] has no driving cell"
    }
    set cell [$driver getInst]
    lappend gate_cells [$cell getName]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
}
set gate_nets [lsort -unique $gate_nets]
set gate_cells [lsort -unique $gate_cells]
set_dont_touch [get_nets $gate_nets]
set_dont_touch [get_cells $gate_cells]
puts "slice scan clock gates: [llength $gate_nets] nets and [llength $gate_cells] cells held"

# Leave the lockup latches out of this repair, and hold their paths as routed
# In functional mode a lockup latch feeds, through buffers, only the scan input of the flop or slice after it,
# which scan_en deselects, and it borrows time, so it reads a slack of exactly 0 whatever its wires. That pinned
# the worst slack by which the router judges a round, and every round that gained on the other paths was undone.
# The loop stops the run if a latch drives anything but scan inputs. Shift mode times these latches, and
# sign-off times them in both modes.
# With the paths into the latches cut, their buffers read no slack: a trial run downsized two of the four on a
# slice's scan_out path into a latch and added four length buffers, 195 ps in all, which the latch borrowed and
# handed to the tail's scan input (-30.7 ps at SS after the finish stage). So the nets and buffers from the cell
# that drives each latch to the latch, and from the latch to its scan inputs, are held as routed. A held net
# that also feeds other logic is counted and named in the log.
set lockups {}
set lockup_nets {}
set lockup_cells {}
set shared_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  # Forward: the latch output through buffers to scan inputs only
  set queue [list [[$inst findITerm Q] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      fail "lockup latch [$inst getName] drives a port or nothing"
    }
    lappend lockup_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend lockup_cells [$load getName]
        lappend queue [[$load findITerm Y] getNet]
      } elseif {$pin ne "SI" && ![string match scan_in* $pin]} {
        fail "lockup latch [$inst getName] drives [$load getName]/$pin"
      }
    }
  }
  # Backward: the latch input through buffers and inverters to the cell or port that drives it
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    lappend lockup_nets [$net getName]
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 || [llength [$net getBTerms]] > 0} {
      lappend shared_nets [$net getName]
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      break
    }
    lappend lockup_cells [$cell getName]
    set net [[$cell findITerm A] getNet]
  }
  lappend lockups [$inst getName]
}
set lockup_nets [lsort -unique $lockup_nets]
set lockup_cells [lsort -unique $lockup_cells]
puts "lockup latches left out of the setup repair: [llength $lockups]"
puts "lockup paths held: [llength $lockup_nets] nets and [llength $lockup_cells] buffers"
puts "held lockup path nets with other loads: [llength $shared_nets] [lsort -unique $shared_nets]"
set_false_path -to [get_cells $lockups]
set_dont_touch [get_nets $lockup_nets]
if {[llength $lockup_cells] > 0} {
  set_dont_touch [get_cells $lockup_cells]
}

# List the registers under the aim, before and after
# Sign-off's own extraction read the worst of these paths 5.4 ps slower than the finish stage did.
set setup_aim [env_or ECO_SETUP_MARGIN 12]
report_late_registers $setup_aim $report_dir/eco_setup_late_before.tsv
report_clock_slacks $report_dir/eco_setup_before.txt max SS

# Repair the paths under the aim, reroute the changed nets and extract again
unset_dont_use [get_lib_cells *_SL]
routed_setup_eco $setup_aim [env_or ECO_HOLD_MARGIN 5] $extract_args \
  [list -bottom_routing_layer M2 -top_routing_layer M7]

# Repair the slew of the nets that are left over their limit
# Sign-off read five pins over the 320 ps limit after the setup round on the first layout of the repaired RTL
# (402.4 ps at most, on nets that run over the slices from far slice pins). A round over every net with a slew
# margin changed over a thousand nets and was undone for its setup loss, so only the nets of the pins over their
# limit are free here. Setup is aimed at -1 ns and hold is left out, so that the round repairs limits alone.
extract_parasitics -for_timing {*}$extract_args
report_check_types -max_slew -violators > $report_dir/eco_setup_slew_before.txt
set slew_nets [dict create]
set stream [open $report_dir/eco_setup_slew_before.txt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    set net [get_nets -of_objects [get_pins $pin]]
    dict set slew_nets [get_full_name $net] 1
  }
}
close $stream
puts "nets with a pin over its slew limit: [dict size $slew_nets]"
if {[dict size $slew_nets] > 0} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && ![dict exists $slew_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  routed_eco -setup_margin -1000 -skip_hold -slew_margin [env_or ECO_SLEW_MARGIN 15] -extract $extract_args \
    -route [list -bottom_routing_layer M2 -top_routing_layer M7]
  foreach net $held {
    $net setDoNotTouch 0
  }
  extract_parasitics -for_timing {*}$extract_args
}
report_check_types -max_slew -violators > $report_dir/eco_setup_slew.txt
save_stage eco_setup_func

# Count what the router left
set drc_count [count_drc $report_dir/eco_setup_func_drc.rpt]
puts "drc violations after the setup ECO: $drc_count"

# Report extracted timing
extract_parasitics -for_timing {*}$extract_args
report_late_registers $setup_aim $report_dir/eco_setup_late_after.tsv
report_clock_slacks $report_dir/eco_setup_setup.txt max SS
report_clock_slacks $report_dir/eco_setup_hold.txt min FF
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $report_dir/eco_setup_paths.txt
report_cell_mix $report_dir/eco_setup_cells.txt
