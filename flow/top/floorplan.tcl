# Top floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl

# Read the netlist with the slice abstract
set slice_dir [env_or SLICE_DIR build/raim_slice]
read_kit SS
read_lef $slice_dir/raim_slice.lef
read_liberty $slice_dir/raim_slice_SS.lib
read_verilog [env_or NETLIST $build_dir/synth.v]
link_design raim_top
read_sdc [env_or SDC_FILE constraints/raim_top.func.sdc]

# Derive the die from the slice size
set slice_master [[ord::get_db] findMaster raim_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set edge_margin 4.32
set strip_height 4.32
set channel 6.048
set keepout_width 30.0
set keepout_height 20.0
set keepout_gap 5.304
set die_width [expr {2 * $edge_margin + 8 * $slice_width + 6 * $channel + 2 * $keepout_gap + $keepout_width}]
set core_margin 1.08

# Size the band from the top's own cells
# The macro column with its register rows below (10.80 um) and above (16.08 um) sets the least band. Wires along the
# die run in the band alone, since the slices leave the top only M7, and over a macro only M6 runs horizontally.
# With 7.44 um above the macros, global routing foretold 139% demand over the write-buffer macro left of the centre.
# The cells, grown by the scan swap and by the repair still to come, must fit the band's rows outside the macro
# halos at the target utilization, else the band grows in whole 2.16 um steps.
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_halo 1.08
# The rows below the macros carry every slice pin's wire out of the slice and the repeaters of the status wires
# that run along the die to the control units. With 6.48 um there, the far slices' status wires on the routed top
# of 63ef64b's RTL climbed over the macros on M7 and came back down to each repeater in the rows: 640 um of wire for
# 280 um from slice 0 to link training, and 303 ps in its repeaters and wire where the router's report gives
# 99 ps as the best for that distance. With 12.96 um below and 13.92 um above, the placement's routing trial
# foretold 138% demand between the macros over slice 3, against 121% with 6.48 um and 128% with 10.80 um.
set rows_below_macros [env_or TOP_ROWS_BELOW_MACROS 10.80]
set band_least [expr {$rows_below_macros + $macro_height + [env_or TOP_ROWS_ABOVE_MACROS 16.08]}]
set band_utilization [env_or TOP_BAND_UTILIZATION 0.5]
set repair_growth [env_or TOP_REPAIR_GROWTH 1.15]
set top_cell_area [expr {[std_cell_area] + [scan_area_growth]}]
set band_row_width [expr {$die_width - 2 * $core_margin}]
set macro_blocked [expr {16 * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set band_needed [expr {($top_cell_area * $repair_growth / $band_utilization + $macro_blocked) / $band_row_width}]
set band_height [expr {2.16 * ceil(max($band_least, $band_needed) / 2.16 - 1e-9)}]
set die_height [expr {$strip_height + $slice_height + $band_height}]
set band_rows_area [expr {$band_row_width * $band_height - $macro_blocked}]
puts [format "top: own cells with scan %.1f um2, band needs %.2f um, least %.2f um, band %.2f um at %.1f%% before repair" \
  $top_cell_area $band_needed $band_least $band_height [expr {100.0 * $top_cell_area / $band_rows_area}]]
puts [format "top: die %.3f x %.3f um (%.2f:1), slices %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $slice_width $slice_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layout_rules M7

# Place the slices in a row on the bottom strip
set block [ord::get_db_block]
array set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "raim_slice"} {
    continue
  }
  if {![regexp {u_slice_([0-7])$} [$inst getName] -> index]} {
    fail "slice instance [$inst getName] has no index"
  }
  set x [expr {$edge_margin + $index * ($slice_width + $channel)}]
  if {$index >= 4} {
    set x [expr {$x + 2 * $keepout_gap + $keepout_width - $channel}]
  }
  set slice_x($index) $x
  place_macro -macro_name [$inst getName] -location [list $x $strip_height] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
if {[array size slice_x] != 8} {
  fail "found [array size slice_x] slices, not 8"
}

# Return the slice that a macro pin reaches within a few cells
proc reached_slice {iterm direction depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return ""
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "raim_slice"} {
      regexp {u_slice_([0-7])$} [$inst getName] -> index
      return $index
    }
    if {$direction eq "out" && [$other isInputSignal] && ![$master isBlock]} {
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal]} {
          set found [reached_slice $next out [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
    if {$direction eq "in" && [$other isOutputSignal] && ![$master isBlock]} {
      foreach next [$inst getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getSigType] ne "CLOCK"} {
          set found [reached_slice $next in [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Pair each macro with its slice by the data it carries
# Read data passes the write buffer's slot register and the slot multiplexer on its way to the slice
set read_return_depth 4
set write_buffer_depth 8
array set read_return {}
array set write_buffer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set slice ""
  foreach bit {0 17 33 63} {
    set slice [reached_slice [$inst findITerm "wdata_in\[$bit\]"] in $read_return_depth]
    if {$slice ne ""} {
      set read_return($slice) $inst
      break
    }
    set slice [reached_slice [$inst findITerm "rdata_out\[$bit\]"] out $write_buffer_depth]
    if {$slice ne ""} {
      set write_buffer($slice) $inst
      break
    }
  }
  if {$slice eq ""} {
    fail "macro [$inst getName] reaches no slice within $write_buffer_depth cells"
  }
}
if {[array size read_return] != 8 || [array size write_buffer] != 8} {
  fail "paired [array size read_return] read-return and [array size write_buffer] write-buffer macros, not 8 each"
}

# Place each pair above its slice with the pin edges facing a shared channel
# The pair is centred over its slice, on the 0.432 um grid, with a logic channel of at least 13.248 um between the
# two macros for the registers and hold buffers on their pins.
set pair_channel 13.248
set macro_inset [expr {0.432 * floor(($slice_width - 2 * $macro_width - $pair_channel) / 2.0 / 0.432 + 1e-9)}]
puts [format "top: macros %.3f um in from the slice edges, %.3f um apart" $macro_inset \
  [expr {$slice_width - 2 * $macro_inset - 2 * $macro_width}]]
set macro_y [expr {$strip_height + $slice_height + $rows_below_macros}]
for {set index 0} {$index < 8} {incr index} {
  set x $slice_x($index)
  place_macro -macro_name [$read_return($index) getName] \
    -location [list [expr {$x + $macro_inset}] $macro_y] -orientation MY -exact
  place_macro -macro_name [$write_buffer($index) getName] \
    -location [list [expr {$x + $slice_width - $macro_inset - $macro_width}] $macro_y] -orientation R0 -exact
  $read_return($index) setPlacementStatus FIRM
  $write_buffer($index) setPlacementStatus FIRM
  puts "slice $index: read-return [$read_return($index) getName], write buffer [$write_buffer($index) getName]"
}

# Cut the rows around the keep-out
set keepout_x0 [expr {($die_width - $keepout_width) / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_width}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $keepout_height} {
    continue
  }
  set row_site [$row getSite]
  set site_dbu [$row_site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x_left [$box xMin]
  set x_right [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {([dbu $keepout_x0] - $x_left) / $site_dbu}]
  set right_start [expr {$x_left + int(ceil(double([dbu $keepout_x1] - $x_left) / $site_dbu)) * $site_dbu}]
  set right_sites [expr {($x_right - $right_start) / $site_dbu}]
  odb::dbRow_create $block ${name}_left $row_site $x_left $y $orient HORIZONTAL $left_sites $site_dbu
  odb::dbRow_create $block ${name}_right $row_site $right_start $y $orient HORIZONTAL $right_sites $site_dbu
}

# Block cells and routing below M6 in the keep-out
# The blockage ends half a row above the keep-out's top edge. Ended at 20 um, it stood 11 nm from the end of the
# M2 supply rail below it, and the router flagged the rail's end-of-line keep-out at both corners.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_origin [um [[[lindex [$block getRows] 0] getBBox] yMin]]
set blockage_top [expr {$row_origin + $row_height * (floor(($keepout_height - $row_origin) / $row_height) + 0.5)}]
if {$blockage_top < $keepout_height} {
  set blockage_top [expr {$blockage_top + $row_height}]
}
create_blockage -region [list $keepout_x0 0 $keepout_x1 $blockage_top]
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x0] 0 [dbu $keepout_x1] [dbu $blockage_top]
}
puts [format "top: keep-out %.3f to %.3f um, blocked up to %.3f um" $keepout_x0 $keepout_x1 $blockage_top]

# Place PHY pins under their slice and cache data above it
for {set index 0} {$index < 8} {incr index} {
  set x0 [format %.3f $slice_x($index)]
  set x1 [format %.3f [expr {$slice_x($index) + $slice_width}]]
  set phy_pins {}
  for {set bit [expr {80 * $index}]} {$bit < 80 * ($index + 1)} {incr bit} {
    lappend phy_pins "phy_rx_data\[$bit\]" "phy_tx_data\[$bit\]"
  }
  for {set lane [expr {5 * $index}]} {$lane < 5 * ($index + 1)} {incr lane} {
    lappend phy_pins "rx_clk\[$lane\]" "rx_rst_n\[$lane\]"
  }
  lappend phy_pins "tx_clk\[$index\]" "tx_rst_n\[$index\]"
  set_io_pin_constraint -pin_names $phy_pins -region bottom:$x0-$x1
  set cache_pins {}
  for {set bit [expr {64 * $index}]} {$bit < 64 * ($index + 1)} {incr bit} {
    lappend cache_pins "cache_wr_data\[$bit\]" "cache_rd_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $cache_pins -region top:$x0-$x1
}
set centre_x0 [format %.3f [expr {$slice_x(3) + $slice_width}]]
set centre_x1 [format %.3f $slice_x(4)]
set control_pins [concat {core_clk core_rst_n} [port_names {cache_req_* cache_wr_valid cache_wr_ready cache_wr_last}] \
  [port_names {cache_rd_valid cache_rd_ready cache_rd_tag* cache_rd_last cache_rd_error}]]
set_io_pin_constraint -pin_names $control_pins -region top:$centre_x0-$centre_x1
# Keep the scan pins at the foot of the band, where the chain tails stand
set band_y0 [expr {$strip_height + $slice_height}]
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region left:[format %.3f [expr {$band_y0 + 1.08}]]-[format %.3f [expr {$band_y0 + 21.6}]]
set_io_pin_constraint -pin_names [port_names {ahb_* fabric_clk fabric_rst_n test_mode}] -region left:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.08

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# Swap flops for scan flops
source $flow_dir/scan/swap.tcl

save_stage floorplan
