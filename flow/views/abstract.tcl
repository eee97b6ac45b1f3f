# Block abstract

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl

set stage [env_or VIEW_STAGE final]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Write the abstract with every layer in use blocked over the block
set abstract [env_or VIEW_LEF $build_dir/$design.lef]
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract

# Find keep-outs by their hard placement blockage and the layers that routing blockages open there
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $corners} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[llength $layers] > 0} {
    lappend keepouts [list $corners $layers]
  }
}

# Return the rectangles of the die outside a box, in um
proc die_outside {die corners} {
  lassign $corners x0 y0 x1 y1
  set pieces [list \
    [list [$die xMin] [$die yMin] $x0 [$die yMax]] \
    [list $x1 [$die yMin] [$die xMax] [$die yMax]] \
    [list $x0 [$die yMin] $x1 $y0] \
    [list $x0 $y1 $x1 [$die yMax]]]
  set rects {}
  foreach piece $pieces {
    lassign $piece a0 b0 a1 b1
    if {$a1 > $a0 && $b1 > $b0} {
      lappend rects [lmap value $piece { um $value }]
    }
  }
  return $rects
}

# Open each keep-out in the abstract on the layers that the block leaves free there
# The abstract blocks every layer in use over the whole die, keep-out included. The chip places its own cells in the
# keep-out and routes to them from the edge below the block's lowest layer that crosses it, so those layers and the
# implants, which no block cell has there, are written as the die less the keep-out.
if {[llength $keepouts] > 1} {
  fail "[llength $keepouts] keep-outs found; the abstract opens one"
}
if {[llength $keepouts] == 1} {
  lassign [lindex $keepouts 0] corners routing_layers
  set open_layers $routing_layers
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
      lappend open_layers [$layer getName]
    }
  }
  set rects [die_outside $die $corners]
  set whole [format "RECT  %g %g %g %g ;" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set stream [open $abstract]
  set lines [split [read $stream] \n]
  close $stream
  set output {}
  set in_obs 0
  set layer ""
  set opened {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    } elseif {$in_obs && [lsearch -exact $open_layers $layer] >= 0 && [string match "RECT *" $text]} {
      if {[regsub -all { +} $text { }] ne [regsub -all { +} $whole { }]} {
        fail "the abstract blocks $layer with '$text', not the whole die"
      }
      foreach rect $rects {
        lappend output [format "     RECT  %g %g %g %g ;" {*}$rect]
      }
      lappend opened $layer
      continue
    }
    lappend output $line
  }
  set stream [open $abstract w]
  puts -nonewline $stream [join $output \n]
  close $stream
  foreach layer $routing_layers {
    if {[lsearch -exact $opened $layer] < 0} {
      fail "the abstract has no obstruction on $layer to open"
    }
  }
  puts [format "views: keep-out %.3f %.3f %.3f %.3f um open on %s" {*}[lmap value $corners { um $value }] [join $opened { }]]
}
puts "views: $abstract from $stage"
