# Slice floorplan

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl

# Read the netlist
read_kit SS
read_verilog [env_or NETLIST $build_dir/synth.v]
link_design raim_slice
read_sdc [env_or SDC_FILE constraints/raim_slice.func.sdc]

# Size the slice from the netlist and the die's aspect
# The cells grow by the tree, hold buffers and repair between the scan swap and routing (5.8% in the slice of
# 14517a9: 4,823.1 um2 routed from 4,557.5 um2 with scan), so the core is sized for 58% after routing. Each candidate width, a multiple of 0.432 um, gets the rows
# that hold that area, and the pair whose die comes closest to 3:1 wins. The top adds 85.536 um to eight slice
# widths and 64.8 um (strip and band) to the slice height.
set row_height 0.27
set site_width 0.054
set utilization [env_or SLICE_UTILIZATION 0.58]
set repair_growth [env_or SLICE_REPAIR_GROWTH 1.058]
set die_aspect [env_or DIE_ASPECT 3.0]
# The slice's die goal; 58% within the 2.16 um row step takes up to 0.75% either way to stay under it
set die_limit [env_or SLICE_DIE_LIMIT 8500.0]
set top_extra_width 85.536
set top_extra_height [env_or TOP_EXTRA_HEIGHT 64.8]
set cell_area [expr {[std_cell_area] + [scan_area_growth]}]
set routed_area [expr {$cell_area * $repair_growth}]
set margin_x 0.216
set margin_y 1.08
set best ""
for {set steps 100} {$steps <= 200} {incr steps} {
  set width [expr {0.432 * $steps}]
  set core_width [expr {$width - 2 * $margin_x}]
  # Round to whole 2.16 um steps so that the slice lands on the top's pin and row grid
  set candidate_rows [expr {8 * int(round($routed_area / $utilization / $core_width / $row_height / 8.0))}]
  set routed_utilization [expr {$routed_area / ($core_width * $candidate_rows * $row_height)}]
  if {abs($routed_utilization - $utilization) > 0.0075} {
    continue
  }
  set height [expr {$candidate_rows * $row_height + 2 * $margin_y}]
  if {$width * $height > $die_limit} {
    continue
  }
  set aspect [expr {($top_extra_width + 8 * $width) / ($top_extra_height + $height)}]
  if {$best eq "" || abs($aspect - $die_aspect) < abs([lindex $best 3] - $die_aspect)} {
    set best [list $width $candidate_rows $height $aspect $routed_utilization]
  }
}
if {$best eq ""} {
  fail "no slice width gives [expr {100 * $utilization}]% after routing"
}
lassign $best slice_width rows slice_height aspect routed_utilization
set core_width [expr {$slice_width - 2 * $margin_x}]
puts [format "slice: cells with scan %.1f um2, %.1f um2 once routed, %d rows, %.3f x %.3f um, die about %.2f:1" \
  $cell_area $routed_area $rows $slice_width $slice_height $aspect]
puts [format "slice: utilization %.1f%% with scan, %.1f%% once routed" \
  [expr {100.0 * $cell_area / ($core_width * $rows * $row_height)}] [expr {100.0 * $routed_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $margin_x $margin_y [expr {$slice_width - $margin_x}] [expr {$slice_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layout_rules M6

# Place PHY pins by lane on the bottom edge
set lane_span [expr {$slice_width / 5.0}]
for {set lane 0} {$lane < 5} {incr lane} {
  set low [expr {16 * $lane}]
  set high [expr {16 * $lane + 15}]
  set pins {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend pins "phy_rx_data\[$bit\]" "phy_tx_data\[$bit\]"
  }
  lappend pins "rx_clk\[$lane\]" "rx_rst_n\[$lane\]"
  set_io_pin_constraint -pin_names $pins \
    -region bottom:[format %.3f [expr {$lane * $lane_span}]]-[format %.3f [expr {($lane + 1) * $lane_span}]]
}
set_io_pin_constraint -pin_names {tx_clk tx_rst_n} \
  -region bottom:[format %.3f [expr {2 * $lane_span}]]-[format %.3f [expr {3 * $lane_span}]]

# Place core-side pins on the top edge under their macros
set half [expr {$slice_width / 2.0}]
set_io_pin_constraint -pin_names [port_names {dsk_* err_*}] -region top:0-12
set_io_pin_constraint -pin_names [port_names rd_*] -region top:4-[format %.3f $half]
set_io_pin_constraint -pin_names [port_names wr_*] -region top:[format %.3f $half]-[format %.3f [expr {$slice_width - 4}]]
set_io_pin_constraint -pin_names [port_names {mark_* cfg_* scan_mode scan_en scan_in* scan_out*}] -region top:[format %.3f [expr {$slice_width - 12}]]-[format %.3f $slice_width]
# The top drives scan_clk from the same clock net as core_clk, so the two pins stand together
set_io_pin_constraint -pin_names {core_clk scan_clk core_rst_n} -region top:[format %.3f [expr {$half - 2}]]-[format %.3f [expr {$half + 2}]]
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 0.5

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Swap flops for scan flops
source $flow_dir/scan/swap.tcl

save_stage floorplan
