# Last setup round of the router

# Routed ECO that keeps every gain, for the last near misses
# The common round (routed_eco in pnr_steps.tcl) takes back a round that gains under 0.2% of the period unless
# it closes timing, so it stopped short of its aim on the long wires from the far slices. This round routes any
# gain, adds the router's extra rounds, and at the end of a near miss shortens late nets that go round and moves
# the clocks of late registers.
proc routed_setup_eco {setup_margin hold_margin extract_args route_args} {
  set command [list repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args -all_gains -more_rounds]
  puts "routed_setup_eco: $command"
  {*}$command
}

# Worst late path of each register that misses the aim, where its time goes by logic, wire and skew
proc report_late_registers {aim file} {
  report_failing_paths -format tsv -slack_max $aim -file $file
}
