# Port budgets of the top against both references of the clock arrival, for the ECO sessions
# The top's constraints count each port budget from the register nearest the mean clock arrival over the top's
# registers, since each slice is a timing view here. The flat run (make check-flat-timing) counts the same budgets
# from the register nearest the mean over every register of the block, the slices' included, which lies later
# on core_clk and scan_clk. The ECO times each check against whichever reference is the harder for it: input
# setup and output hold against the later one, input hold and output setup against the earlier one. The slices'
# registers enter the mean through their count and mean arrival from the slice's clock port, which
# flow/top/slice_clock_means.tcl measures on the slice's final layout, added to the arrival at each slice's pin.
# These settings belong to the ECO sessions alone and stand in no constraint file.

# Read the slice's figures: {mode corner} -> {clock port registers mean_ps}
proc read_slice_clock_means {files} {
  set means [dict create]
  foreach file $files {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[llength $line] != 7} {
        fail "slice clock means: line not understood in $file: $line"
      }
      lassign $line design mode corner clock port registers mean
      dict set means [list $mode $corner] [list $clock $port $registers $mean]
    }
    close $stream
  }
  return $means
}

# Arrival of a clock's rising edge at a pin in one scene, midway between early and late, as the sign-off
# procedure counts a register's arrival
proc flat_reference_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "flat reference: no arrival of $clock at $pin in scene $scene"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [expr {($early + $late) / 2 - $rise}]
}

# Offset of the flat reference from the top's own, in one scene of the current mode
# Returns {offset flat_mean top_reference_arrival registers}.
proc flat_reference_offset {clock scene corner mode means reference} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $scene]} {
    fail "flat reference: $clock reaches no register in scene $scene"
  }
  set top [dict get $found $scene]
  set sum [tcl::mathop::+ {*}[dict values $top]]
  set count [dict size $top]
  if {![dict exists $means [list $mode $corner]]} {
    fail "flat reference: no slice figures for $mode at $corner"
  }
  lassign [dict get $means [list $mode $corner]] slice_clock port registers mean
  if {$slice_clock ne $clock} {
    fail "flat reference: the slice's figures for $mode at $corner are of $slice_clock, not $clock"
  }
  set slices 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "raim_slice"} {
      continue
    }
    set arrival [flat_reference_arrival [$inst getName]/$port $clock $scene]
    set sum [expr {$sum + $registers * ($arrival + $mean)}]
    incr count $registers
    incr slices
  }
  if {$slices == 0} {
    fail "flat reference: no slice found"
  }
  set flat_mean [expr {$sum / $count}]
  set top_arrival [flat_reference_arrival $reference $clock $scene]
  return [list [expr {$flat_mean - $top_arrival}] $flat_mean $top_arrival $count]
}

# Time the current mode's port budgets on a clock against both references
# setup_scene and hold_scene name the scenes whose offsets move the setup and the hold side of each budget.
proc flat_reference_budgets {clock mode means setup_scene setup_corner hold_scene hold_corner} {
  set written [file tempfile path flat_reference.sdc]
  close $written
  write_sdc -digits 4 $path
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  file delete $path
  set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -(min|max)(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  set offsets [dict create]
  set changed 0
  foreach line $lines {
    if {![regexp $pattern $line -> command delay line_clock before side middle reference after]} {
      continue
    }
    if {$line_clock ne $clock} {
      continue
    }
    foreach {check scene corner} [list setup $setup_scene $setup_corner hold $hold_scene $hold_corner] {
      if {![dict exists $offsets $check]} {
        set result [flat_reference_offset $clock $scene $corner $mode $means $reference]
        dict set offsets $check [lindex $result 0]
        puts [format "flat reference: %s %s at %s, mean over %d registers %.1f ps, top reference %s at %.1f ps, offset %.1f ps" \
          $mode $clock $corner [lindex $result 3] [lindex $result 1] $reference [lindex $result 2] [lindex $result 0]]
      }
    }
    set setup_offset [dict get $offsets setup]
    set hold_offset [dict get $offsets hold]
    # A later reference delays inputs and the outputs' required times alike
    if {$command eq "set_input_delay" && $side eq "max"} {
      set moved [expr {$delay + max(0.0, $setup_offset)}]
    } elseif {$command eq "set_input_delay"} {
      set moved [expr {$delay + min(0.0, $hold_offset)}]
    } elseif {$side eq "max"} {
      set moved [expr {$delay - min(0.0, $setup_offset)}]
    } else {
      set moved [expr {$delay - max(0.0, $hold_offset)}]
    }
    if {$moved != $delay} {
      eval [format "%s %.4f -clock \[get_clocks \{%s\}\]%s -%s%s -reference_pin \[get_pins \{%s\}\]%s" \
        $command $moved $clock $before $side $middle $reference $after]
      incr changed
    }
  }
  puts "flat reference: $changed port delays of $clock in $mode moved"
  return $offsets
}

# Hold the core reset release into each slice as routed
# The slice's view checks recovery at its core_rst_n pin net of its inner transmit clock insertion and at the
# pin's slew alone, so the top reads the 500 ps bound into the transmit domain looser than the flat run does,
# by over 100 ps. The ECO padded these paths for removal until the flat run missed by 55.4 ps, while the
# route stage's pads met both the flat bound and shift removal. Their nets and cells, back from each pin
# through buffers and inverters, are left untouched here.
proc hold_reset_release {} {
  set block [ord::get_db_block]
  set nets {}
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "raim_slice"} {
      continue
    }
    set net [[$inst findITerm core_rst_n] getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      lappend insts [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
  }
  if {[llength $nets] == 0} {
    fail "reset release: no net found into the slices' core_rst_n pins"
  }
  set_dont_touch [get_nets $nets]
  if {[llength $insts] > 0} {
    set_dont_touch [get_cells $insts]
  }
  puts "reset release: [llength $nets] nets and [llength $insts] buffers and inverters into 8 slices held"
}
