# Stand-alone constraints of one mode at one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/checks.tcl

# Read one corner
set mode [env_or MODE func]
set corner [env_or CORNER SS]
set stage [env_or VIEW_STAGE final]
read_kit_liberty $corner
read_db $build_dir/$stage.odb
set spef [env_or VIEW_SPEF ""]
if {$spef eq ""} {
  fail "no parasitics given for the mean clock arrivals"
}

# Read the constraints on the extracted layout, as sign-off does
# The budgets pick their reference register from the extracted clock arrivals. The parasitics are read again
# afterwards, because the ports' loads are set after the first reading.
read_spef $spef
set ::clock_tree_built 1
read_sdc_strict constraints/$design.$mode.sdc
set_layout_rules [env_or TOP_LAYER M6]
read_spef $spef

# Write the constraints as read, with every port budget counted from the clock edge at the port
# A budget against the mean arrival names the clock pin of the register nearest the mean as its reference, which a
# model of the block lacks. That pin's arrival on the side of each check is written as a number instead: the late
# one added to maximum and the early one to minimum input delays, the early one taken from maximum and the late one
# from minimum output delays. Inputs are then timed as with the reference. Outputs lose the credit for the clock
# path that the launching register shares with the reference, and are timed tighter by that much.
set written [env_or VIEW_SDC $build_dir/${design}_${mode}_$corner.sdc]
file mkdir [file dirname $written]
write_sdc -digits 4 $written.raw
set stream [open $written.raw]
set lines [split [read $stream] \n]
close $stream
file delete $written.raw
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -(min|max)(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set output [list \
  "# Constraints of $design in $mode mode at $corner, written by flow/views/constraints.tcl from [file tail $stage].odb" \
  "# Port budgets against the mean clock arrival at the registers count here from the clock edge at the port." \
  "# The arrival at $corner of each budget's reference register is added to input delays and taken from output" \
  "# delays, late or early as the check takes it:"]
set body {}
set used [dict create]
set replaced 0
foreach line $lines {
  if {[regexp $pattern $line -> command delay clock before side middle reference after]} {
    set check_side [expr {$command eq "set_input_delay" ? $side : ($side eq "max" ? "min" : "max")}]
    set arrival [get_property [get_pins $reference] arrival_${check_side}_rise]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f -clock \[get_clocks \{%s\}\]%s -%s%s%s" $command $delay $clock $before $side $middle $after]
    incr replaced
    dict set used $clock $reference $check_side $arrival
  } elseif {[string match "*-reference_pin*" $line]} {
    fail "reference pin not understood in '$line'"
  }
  lappend body $line
}
dict for {clock references} $used {
  dict for {reference sides} $references {
    set early [expr {[dict exists $sides min] ? [format %.1f [dict get $sides min]] : "-"}]
    set late [expr {[dict exists $sides max] ? [format %.1f [dict get $sides max]] : "-"}]
    lappend output "#   $clock at $reference: early $early ps, late $late ps"
  }
}
set output [concat $output $body]
set stream [open $written w]
puts $stream [join $output \n]
close $stream
puts "views: $replaced port delays counted from the port"
puts "views: $written, $mode mode at $corner from $stage with $spef"
