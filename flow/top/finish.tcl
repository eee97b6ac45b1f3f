# Top finishing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/finish/port_nets.tcl

# Read both corners with the built trees and the slice views of each corner
set slice_dir [env_or SLICE_DIR build/raim_slice]
use_slice_views $slice_dir
set corners {SS FF}
read_kit_corners $corners
read_db $build_dir/[env_or FINISH_FROM eco].odb
set ::clock_tree_built 1
read_sdc_strict [env_or SDC_FILE constraints/raim_top.func.sdc]
set_layout_rules M7

# Remove the buffers that drive nothing, and route again the nets that fed them
# Loads that the tree stage takes off a net can leave buffers that placement put there for them alone, as the
# slices' scan clock pins once did on the scan_clk port's net. They go here, once timing is closed. Removed at
# the tree stage instead, they changed the later repairs enough that the routed ECO ended 111.9 ps short on
# cache_rd_ready.
set block [ord::get_db_block]
global_route -start_incremental
set fed_nets {}
set removed_buffers 0
while {1} {
  set loadless {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)[A-Za-z0-9]*_ASAP7_75t_} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend loadless $inst
    }
  }
  if {[llength $loadless] == 0} {
    break
  }
  foreach inst $loadless {
    set out_net [[$inst findITerm Y] getNet]
    lappend fed_nets [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed_buffers
  }
}

# Buffer the reset ports that reach logic directly
# buffer_ports at the tree stage buffers every input, but the layout of 28795f9 ended with fabric_rst_n on the
# reset pins of its synchronizer alone, the port buffer gone in the repairs, and sign-off wants a buffer between
# every port and its logic.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![regexp {_rst_n} [$bterm getName]]} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
    lappend fed_nets [$net getName] ${name}_net
    incr port_buffers
  }
}
if {$port_buffers > 0} {
  detailed_placement
}
puts "finish: $port_buffers reset ports buffered"
set rerouted 0
foreach name [lsort -unique $fed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
if {$removed_buffers + $port_buffers > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/finish_route_drc.rpt
}
puts "finish: $removed_buffers buffers without loads removed, $rerouted nets routed again"

# Fill the rows
# Each threshold has its own implant, so each gets its own fillers. Decap cells are left out, because after
# routing their metal can break spacing to the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# Connect the supply pins of fill, clock and repair cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check placement, supplies, rules and antennas
check_placement -verbose
check_supplies $report_dir/final_grid
set drc_count [count_drc $report_dir/final_drc.rpt]
set antenna_count [check_antennas -report_file $report_dir/final_antenna.rpt]
puts "drc violations: $drc_count"
puts "antenna nets: $antenna_count"
if {$drc_count != 0 || $antenna_count != 0} {
  fail "the final layout has $drc_count rule violations and $antenna_count antenna nets"
}

# Save the final layout
rename_port_named_nets
save_stage final
write_verilog $build_dir/final.v

# Report the cells
report_cell_mix $report_dir/final_cells.txt
