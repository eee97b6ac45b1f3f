# Layout picture

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lef_dir $platform_dir/lef

# Read the stage from its DEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and pins without the supply grid
# Display controls need the full window, so the grid is taken out of this session's copy instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Leave out the signal wires and the fill for a floorplan picture
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      odb::dbInst_destroy $inst
    }
  }
}

# Keep only the clock nets' wires for a clock tree picture
if {[info exists ::env(PICTURE_CLOCKS)] && $::env(PICTURE_CLOCKS)} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ne "CLOCK"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Mark the global routing cells over capacity from a congestion report
# The cells are left out so that the marks show, and each mark is drawn three times its size.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
  set layer [[[ord::get_db] getTech] findLayer M7]
  set stream [open $::env(PICTURE_CONGESTION)]
  set marked 0
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set dbu [$block getDbUnitsPerMicron]
      set grow [expr {$x1 - $x0}]
      odb::dbObstruction_create $block $layer [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
        [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]
      incr marked
    }
  }
  close $stream
  puts "picture: $marked cells over capacity marked"
}

save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}] $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
