# Layout steps that laypnr has as commands of its own
# Every layout stage sources this file through PNR_STEPS, which tools.mk sets, so that the stage scripts name
# only these procedures and OpenROAD's own commands.

# Read an option list of the form -name value or -flag into a dictionary
proc pnr_steps_options {options flags arguments} {
  set result [dict create]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set name [lindex $arguments $index]
    if {$name in $flags} {
      dict set result $name 1
    } elseif {$name in $options} {
      incr index
      if {$index >= [llength $arguments]} {
        error "pnr_steps: $name needs a value"
      }
      dict set result $name [lindex $arguments $index]
    } else {
      error "pnr_steps: unknown option $name"
    }
  }
  return $result
}

# One scripted ECO round on the routed layout
# Repairs slew and load limits, setup and hold on extracted parasitics, routes the changed nets again, extracts
# again and takes back rounds that make it worse.
#   -setup_margin PS, -hold_margin PS   slack to aim for
#   -extract LIST                       options of extract_parasitics
#   -route LIST                         options of detailed_route
#   -skip_hold                          no hold repair
#   -skip_limits                        no repair of slew and load limits
#   -slew_margin PERCENT                share of each slew limit kept in hand by the limit repair
proc routed_eco {args} {
  set given [pnr_steps_options {-setup_margin -hold_margin -extract -route -slew_margin} \
    {-skip_hold -skip_limits} $args]
  set command [list repair_routed_timing]
  foreach {name option} {-setup_margin -setup_margin -hold_margin -hold_margin -extract -extract_args \
    -route -route_args} {
    if {[dict exists $given $name]} {
      lappend command $option [dict get $given $name]
    }
  }
  if {[dict exists $given -skip_hold]} {
    lappend command -skip_hold
  }
  if {[dict exists $given -skip_limits]} {
    lappend command -skip_design
  }
  set design_args {}
  if {[dict exists $given -slew_margin]} {
    lappend design_args -slew_margin [dict get $given -slew_margin]
  }
  if {[llength $design_args] > 0} {
    lappend command -design_args $design_args
  }
  puts "routed_eco: $command"
  {*}$command
}

# Trial global route of a placed layout, with its congestion report
# Returns 1 where the layout routes without overflow.
proc routability_trial {report} {
  return [check_routability -allow_congestion -report_file $report]
}

# Bound the routed length of a net in microns, so that the routers take it first and give way last
proc bound_net_length {net length} {
  set_net_routing -max_length $length $net
}

# Set the repair's price of area and its room for long late wires, where the stage's environment gives them
# PNR_AREA_PER_PERIOD is the percent of area that 1% of period is worth, PNR_WIDE_LATE_NETS 1 lets setup repair
# on global routes give long late nets wider tracks. The settings are stored in the design, so call this after
# the database is read.
proc repair_settings_from_env {} {
  set options {}
  if {[info exists ::env(PNR_AREA_PER_PERIOD)]} {
    lappend options -area_per_period $::env(PNR_AREA_PER_PERIOD)
  }
  if {[info exists ::env(PNR_WIDE_LATE_NETS)]} {
    lappend options -wide_late_nets $::env(PNR_WIDE_LATE_NETS)
  }
  if {[llength $options] > 0} {
    set_opt_config {*}$options
    puts "repair settings: $options"
  }
}
