# Netlist, parasitics and constraints view check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/setup.tcl
source $root/flow/common/checks.tcl

set mode [env_or MODE func]
set corner [env_or CORNER SS]
set view_dir [env_or VIEW_DIR build/views/$design]
set netlist [env_or VIEW_NETLIST $view_dir/$design.v]
set spef [env_or VIEW_SPEF $view_dir/${design}_$corner.spef]
set sdc [env_or VIEW_SDC $view_dir/${design}_${mode}_$corner.sdc]
set abstract [env_or VIEW_LEF $view_dir/$design.lef]
set block_libs [env_list VIEW_BLOCK_LIBS]
foreach file [list $netlist $spef $sdc $abstract {*}$block_libs] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set faults 0

# Link the netlist with the kit and the blocks' views of this mode and corner
puts "constraints: linking $netlist at $corner"
read_kit_liberty $corner
foreach file $block_libs {
  read_liberty $file
}
read_verilog $netlist
link_design $design

# Compare the ports with the abstract's signal pins
set stream [open $abstract]
set lef_pins {}
set pin ""
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*PIN (\S+)$} $line -> pin]} {
    dict set lef_pins $pin SIGNAL
  } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
    dict set lef_pins $pin $use
  }
}
close $stream
set signal_pins [lsort [dict keys [dict filter $lef_pins value SIGNAL]]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
foreach pin $signal_pins {
  if {[lsearch -sorted $ports $pin] < 0} {
    puts "FAIL: abstract pin $pin is not a port of the netlist"
    incr faults
  }
}
foreach port $ports {
  if {[lsearch -sorted $signal_pins $port] < 0} {
    puts "FAIL: netlist port $port is not a pin of the abstract"
    incr faults
  }
}
puts "constraints: [llength $ports] netlist ports compared with the abstract"

# Read the parasitics and require them on every driver that has a load
# An output that drives nothing has no wire, so extraction writes no net for it; a tie cell has no timing.
read_spef $spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers\.(.*)Found ([0-9]+) partially unannotated drivers\.(.*)$} $text -> \
       unannotated unannotated_list partial partial_list]} {
  puts $text
  fail "parasitic annotation report not understood"
}
set excused 0
set missing {}
foreach name [concat [split $unannotated_list \n] [split $partial_list \n]] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set object [expr {[llength $pin] == 1 ? $pin : [get_ports -quiet $name]}]
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {[llength $net] == 1} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  set tie [expr {[llength $pin] == 1 && [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0}]
  if {$loads == 0 || $tie} {
    incr excused
  } else {
    lappend missing $name
  }
}
foreach name [lrange $missing 0 19] {
  puts "FAIL: no parasitics on $name"
}
if {[llength $missing] > 0} {
  puts "FAIL: [llength $missing] drivers without parasitics at $corner"
  incr faults [llength $missing]
} else {
  puts "constraints: $spef annotates every driver with a load, $excused tie cells and unloaded outputs aside"
}

# Read the constraints and record every query that matches nothing and every message
set unmatched {}
foreach command $query_commands {
  rename $command strict_$command
  proc $command {args} [string map [list COMMAND $command] {
    global unmatched
    set result [strict_COMMAND {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend unmatched "COMMAND $args"
    }
    return $result
  }]
}
set status [catch {with_output_to_variable messages { read_sdc $sdc }} error]
foreach command $query_commands {
  rename $command {}
  rename strict_$command $command
}
set read_faults $faults
if {$status} {
  puts "FAIL: $sdc does not read: $error"
  incr faults
}
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR|Error} $line]} {
    puts "FAIL: $line"
    incr faults
  }
}
foreach query $unmatched {
  puts "FAIL: constraint matches nothing: $query"
  incr faults
}
if {$faults == $read_faults} {
  puts "constraints: $sdc reads on the netlist with every object found and no message"
}

# Report the slack under these constraints
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "constraints: %s %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps%s" $design $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] \
  [expr {$design eq "raim_top" ? " (estimates: paths through fakeregfile_128x64 rest on its typical view)" : ""}]]

if {$faults > 0} {
  puts "check_views_constraints: $design $mode $corner FAIL with $faults faults"
  exit 1
}
puts "check_views_constraints: $design $mode $corner PASS"
exit 0
