# Physical check setup

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/setup.tcl
source $root/flow/common/checks.tcl
source $root/flow/common/scan.tcl

set slice_dir [env_or SLICE_DIR build/raim_slice]
set top_dir [env_or TOP_DIR build/raim_top]
set check_dir [env_or CHECK_DIR build/phys_checks/$design]
file mkdir $check_dir
set slice_instances {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# Stop when an input of the check is missing
proc require_files {args} {
  foreach file $args {
    if {![file readable $file]} {
      puts "ERROR: missing input $file"
      exit 1
    }
  }
}

proc read_kit_lefs {} {
  global platform_dir
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
}

# Load the routed slice from its database with its extracted parasitics
proc load_slice {corners} {
  global slice_dir
  set odb [env_or SLICE_ODB $slice_dir/final.odb]
  set spef_files {}
  foreach corner $corners {
    lappend spef_files [env_or SLICE_SPEF_$corner $slice_dir/final_func_$corner.spef]
  }
  require_files $odb {*}$spef_files
  read_kit_corners $corners
  read_db $odb
  puts "loaded $odb"
  foreach corner $corners spef $spef_files {
    read_spef -corner $corner $spef
    puts "parasitics at $corner from $spef"
  }
}

# Load the top with every slice flat, each slice instance with the slice's own netlist and parasitics
proc load_flat {corners} {
  global slice_dir top_dir slice_instances
  set top_netlist [env_or TOP_NETLIST $top_dir/final.v]
  set top_module [env_or TOP_MODULE raim_top]
  set slice_netlist [env_or SLICE_NETLIST $slice_dir/final.v]
  set slice_instances [env_or SLICE_INSTANCES $slice_instances]
  set spef_files {}
  set top_spef_files {}
  foreach corner $corners {
    lappend spef_files [env_or SLICE_SPEF_$corner $slice_dir/final_func_$corner.spef]
    lappend top_spef_files [env_or TOP_SPEF $top_dir/final_func_$corner.spef]
  }
  # A stand-in top without parasitics of its own names none, and only that may skip them.
  if {[lindex $top_spef_files 0] eq "none"} {
    set top_spef_files {}
  }
  require_files $top_netlist $slice_netlist {*}$spef_files {*}$top_spef_files
  read_kit_lefs
  read_kit_corners $corners
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design -hier $top_module
  puts "linked $top_module from $top_netlist with raim_slice from $slice_netlist"

  # Check that every slice instance is the slice's netlist, not a black box
  foreach instance $slice_instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || ![string match raim_slice* [get_property $cell ref_name]]} {
      puts "ERROR: $instance is not a hierarchical raim_slice in $top_module"
      exit 1
    }
  }
  foreach corner $corners spef $spef_files top_spef [expr {$top_spef_files eq "" ? [lrepeat [llength $corners] ""] : $top_spef_files}] {
    if {$top_spef ne ""} {
      read_spef -corner $corner $top_spef
    }
    foreach instance $slice_instances {
      read_spef -corner $corner -path $instance $spef
    }
    puts "parasitics at $corner from [expr {$top_spef eq "" ? "no top file" : $top_spef}] and $spef for [llength $slice_instances] slices"
  }
}

# Load the level named by DESIGN with its functional constraints and propagated clocks
proc load_level {corners {mode func}} {
  global design root
  if {$design eq "raim_slice"} {
    load_slice $corners
  } elseif {$design eq "raim_top"} {
    load_flat $corners
  } else {
    puts "ERROR: no physical checks for $design"
    exit 1
  }
  set ::clock_tree_built 1
  set sdc [env_or CHECK_SDC_$mode constraints/$design.$mode.sdc]
  require_files $sdc
  read_sdc_strict $sdc
  if {$design eq "raim_top"} {
    set flat_sdc [env_or FLAT_SDC_$mode [expr {$mode eq "func" ? "constraints/raim_flat.func.sdc" : "none"}]]
    if {$flat_sdc ne "none"} {
      require_files $flat_sdc
      read_sdc_strict $flat_sdc
    }
  }
  apply_check_case
}

# Stop when a driver lacks parasitics, since its wires would then be timed as ideal
# Tie cells and unused inputs carry no timing, so they may go without. A stand-in top without parasitics leaves
# the top part of every net that leaves a slice bare, and only there may a driver lack them in part.
proc require_parasitics {corner} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers\.(.*)Found ([0-9]+) partially unannotated drivers\.(.*)$} $text -> \
         unannotated unannotated_list partial partial_list]} {
    puts $text
    puts "ERROR: parasitic annotation report not understood"
    exit 1
  }
  set stand_in [expr {[env_or TOP_SPEF ""] eq "none"}]
  set missing {}
  set constant 0
  set boundary 0
  foreach {kind listing} [list none $unannotated_list part $partial_list] {
    foreach name [split [string trim $listing] \n] {
      set name [string trim $name]
      if {$name eq ""} {
        continue
      }
      set port [get_ports -quiet $name]
      set pin [get_pins -quiet $name]
      if {[llength $port] == 1} {
        set net [get_nets -quiet -of_objects $port]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
          incr constant
          continue
        }
        if {$stand_in && $kind eq "part"} {
          incr boundary
          continue
        }
      } elseif {[llength $pin] == 1} {
        if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0} {
          incr constant
          continue
        }
        set net [get_nets -of_objects $pin]
        if {$stand_in && $kind eq "part" && [get_full_name [$net highest_connected_net]] ne [get_full_name $net]} {
          incr boundary
          continue
        }
      }
      lappend missing "$name ($kind)"
    }
  }
  if {[llength $missing] > 0} {
    foreach name [lrange $missing 0 19] {
      puts "ERROR: no parasitics on $name"
    }
    puts "ERROR: [llength $missing] drivers without parasitics in whole or part at $corner"
    exit 1
  }
  puts "parasitics: every driver annotated at $corner but $constant tie cells and unused inputs[expr {$stand_in ? " and $boundary at the stand-in's ports" : ""}]"
}

# Apply a faulty edit from a test case
proc apply_check_case {} {
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    require_files $::env(CHECK_CASE)
    puts "applying test case $::env(CHECK_CASE)"
    uplevel #0 [list source $::env(CHECK_CASE)]
  }
}

# Return the pin of a cell with the given port name, or an empty string
proc cell_pin {cell name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Return the leaf pins that drive the net of a pin
proc net_drivers {pin} {
  set drivers {}
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return {}
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
      lappend drivers $other
    }
  }
  return $drivers
}

# Write lines to a report and to the log
proc write_report {file lines} {
  set stream [open $file w]
  foreach line $lines {
    puts $stream $line
    puts $line
  }
  close $stream
}
