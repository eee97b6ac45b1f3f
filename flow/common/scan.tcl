# Scan cell mapping

# Return the scan twin of a plain rising-edge flop master, or an empty string
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFFHQN?(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster "SDFH${drive}_ASAP7_75t_${vt}"]
}

# Report whether a plain flop has a true output (Q) and so needs an inverter behind its twin
proc needs_inverter {master} {
  return [string match "DFFHQx*" [$master getName]]
}

# Return the extra area of the scan swap in um2
proc scan_area_growth {} {
  set growth 0.0
  set block [ord::get_db_block]
  set dbu_per_um [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      continue
    }
    set delta [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
    set growth [expr {$growth + double($delta) / $dbu_per_um / $dbu_per_um}]
  }
  return $growth
}

# Return the area of the standard cells in um2, taps and fill excluded
proc std_cell_area {} {
  set area 0.0
  set block [ord::get_db_block]
  set dbu_per_um [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu_per_um / $dbu_per_um}]
  }
  return $area
}

set buffer_pattern {^(BUF|INV|HB|CKINV)[A-Za-z0-9]*_ASAP7_75t_}

# Return the instance term that drives a net, or NULL
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the net at the root of the clock tree that reaches a pin
proc clock_root {iterm} {
  global buffer_pattern
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $buffer_pattern $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

# Return the flop whose output reaches a pin through buffers only, or NULL
proc source_flop {iterm} {
  global buffer_pattern
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![regexp $buffer_pattern [$master getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Return the single input that an output reaches through buffers only, or NULL
proc sink_flop_input {iterm} {
  global buffer_pattern
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return NULL
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      return $load
    }
    if {![regexp $buffer_pattern [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm Y] getNet]
  }
  return NULL
}

# Return the cell that drives a net through buffers only, or NULL
proc source_cell {net} {
  global buffer_pattern
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp $buffer_pattern [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Remove buffers and tie cells left without loads
proc sweep_dead_net {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {[llength [$net getITerms]] > 1 || $driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Return the flops whose outputs reach a pin through at most depth logic gates, buffers and inverters not
# counted; the search stops at hardened blocks and macros
proc cone_flops {iterm depth} {
  global buffer_pattern
  set flops {}
  set seen [dict create]
  set pending [list [list [$iterm getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend flops $inst
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    set next $level
    if {![regexp $buffer_pattern [$master getName]]} {
      incr next
      if {$next > $depth} {
        continue
      }
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [list [$pin getNet] $next]
      }
    }
  }
  return $flops
}

# Return first stage and second stage names of every synchronizer among the scan flops
# A first stage takes its data from a flop of another tree, through buffers alone or through up to two logic
# gates: a crossing that is cleared when the sending side's reset asserts (ack && core_rst_n) passes an AND gate
# that synthesis can fold into the first stage's own reset logic. Each second stage belongs to one first stage.
proc find_first_stages {tree_name} {
  upvar $tree_name tree
  set block [ord::get_db_block]
  set pairs {}
  set paired [dict create]
  foreach name [lsort [array names tree]] {
    set inst [$block findInst $name]
    set source [source_flop [$inst findITerm D]]
    if {$source ne "NULL"} {
      set source_name [$source getName]
      if {[info exists tree($source_name)] && $tree($source_name) eq $tree($name)} {
        continue
      }
    } else {
      set crossing 0
      foreach cone_flop [cone_flops [$inst findITerm D] 2] {
        set cone_name [$cone_flop getName]
        if {[info exists tree($cone_name)] && $tree($cone_name) ne $tree($name)} {
          set crossing 1
          break
        }
      }
      if {!$crossing} {
        continue
      }
    }
    set load [sink_flop_input [$inst findITerm QN]]
    if {$load eq "NULL"} {
      continue
    }
    set load_name [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [info exists tree($load_name)] && $tree($load_name) eq $tree($name)
        && ![dict exists $paired $name] && ![dict exists $paired $load_name]} {
      lappend pairs $name $load_name
      dict set paired $name 1
      dict set paired $load_name 1
    }
  }
  return $pairs
}

# Return the functional clock port at the root of a tree, through its clock mux
proc tree_port {root_name {depth 4}} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $root_name]]
  for {set level 0} {$level <= $depth && [llength $pending] > 0} {incr level} {
    set next_level {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni {scan_clk scan_mode test_mode}} {
          return [$bterm getName]
        }
      }
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next_level [$iterm getNet]
        }
      }
    }
    set pending $next_level
  }
  return ""
}
