# Timing repair on the routed design

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom top

# Carry the router's report forward, for a pass that has nothing to route
file copy -force $::env(ROUTE_DRC_IN) $out/route_drc.rpt

source [file dirname [info script]]/extract.tcl

# Count the slew and capacitance misses, constant nets too
proc electrical_misses {} {
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis $::env(TEST_MODE_VALUE) $test_ports
  return $misses
}

# Repair the misses and route only what changed, round by round
# The functional pass repairs setup and hold. Slew and capacitance are repaired
# on the guides only: the repair of routed nets strung buffers along their
# wires and cost 11 ns of setup in three rounds. The scan shift
# pass reads the shift constraints and repairs hold alone, for the paths that
# only that mode times: the scan inputs and the resets taken straight from
# their pins. A round's new wires can cost a long path again, so the pass is
# timed anew after each route and repeats while a miss is left.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  time_routed_wires $out
  set wns [worst_slack -max]
  set hold [worst_slack -min]
  set misses [expr {$::env(ECO_SETUP) ? [electrical_misses] : 0}]
  puts [format "route_eco: round %d with [file tail $::env(SDC)]: WNS %.3f ns, hold %.3f ns, %d slew and capacitance misses" \
    $round $wns $hold $misses]
  if {$hold >= 0 && ($wns >= 0 || !$::env(ECO_SETUP))} {
    break
  }
  global_route -start_incremental
  if {$::env(ECO_SETUP)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
  detailed_placement
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $::env(SEED) -verbose 1
}

# Route again where the router left violations, with a new seed for each try
proc router_violations {path} {
  set count 0
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
for {set try 1} {$try <= $::env(ECO_ROUNDS) && [router_violations $out/route_drc.rpt] > 0} {incr try} {
  puts "route_eco: [router_violations $out/route_drc.rpt] router violations left, routing again with seed [expr {$::env(SEED) + $try}]"
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed [expr {$::env(SEED) + $try}] -verbose 1
}

write_db $::env(STAGE_OUT)
