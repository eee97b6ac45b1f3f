# Block timing view of one mode at one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl

# Read one corner only
# With several corners loaded, every view gets the slow corner's clock to output, which hides hold at the parent.
set mode [env_or MODE func]
set corner [env_or CORNER SS]
set stage [env_or VIEW_STAGE final]
read_kit_liberty $corner
read_db $build_dir/$stage.odb

# Read the constraints without port drivers and with the reset removal checks
# A stage after the tree is timed with propagated clocks, so that the arcs carry the insertion inside the block.
set ::clock_tree_built [expr {$stage in {cts global_route routed final}}]
set ::env(SDC_FOR_VIEW) 1
set sdc_file [expr {$mode eq "func" ? [env_or SDC_FILE constraints/$design.func.sdc] : "constraints/$design.$mode.sdc"}]
read_sdc $sdc_file
set_layout_rules [env_or TOP_LAYER M6]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Collect the pins of hardened blocks that carry recovery checks, by block master
proc block_reset_pins {} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] || [dict exists $pins $name]} {
      continue
    }
    dict set pins $name {}
    foreach cell [get_lib_cells -quiet */$name] {
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "recovery"} {
          dict lappend pins $name [[$arcs to] name]
        }
      }
    }
  }
  return $pins
}

# Return the input ports whose every load, through buffers, is an asynchronous set or reset pin
# A hardened block's pin counts as such a load where the block's own view checks recovery on it.
proc reset_ports {} {
  global buffer_pattern
  set block_resets [block_reset_pins]
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [$bterm getNet]]
    set resets 0
    set others 0
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isSequential] && $pin in {RESETN SETN}} {
          incr resets
        } elseif {[$master isBlock] && $pin in [dict get $block_resets [$master getName]]} {
          incr resets
        } elseif {[regexp $buffer_pattern [$master getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          incr others
        }
      }
    }
    if {$resets > 0 && $others == 0} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# Write the timing model of this mode and corner
# A routed stage carries the extracted parasitics of this corner; a placed one is estimated.
set spef [env_or VIEW_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set model [env_or VIEW_LIB $build_dir/$library.lib]
file mkdir [file dirname $model]
write_timing_model -library_name $library $model

# Restore recovery and removal checks on the reset pins
# The model writes the reset synchronizers' recovery check as a setup check on the block pin. The parent's reset
# ports carry no clock, so the parent would count that pin as an unconstrained data endpoint that only its
# set_max_delay times. As a recovery check it is timed like the reset pin of a flop.
set resets [reset_ports]
if {[llength $resets] == 0} {
  fail "no input port of $design reaches only reset pins"
}
set stream [open $model]
set lines [split [read $stream] \n]
close $stream
set pin ""
set changed 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {[lsearch -exact $resets $pin] >= 0} {
    incr changed [regsub {timing_type : setup_rising;} $line {timing_type : recovery_rising;} line]
    incr changed [regsub {timing_type : hold_rising;} $line {timing_type : removal_rising;} line]
  }
  lappend output $line
}
if {$changed == 0} {
  fail "the $mode model of $design has no check on its reset pins [join $resets]"
}
set stream [open $model w]
puts -nonewline $stream [join $output \n]
close $stream
puts "views: $changed checks on [llength $resets] reset pins made recovery and removal: [join $resets]"
puts "views: $model, $mode mode at $corner from $stage[expr {$spef eq "" ? "" : " with $spef"}]"
