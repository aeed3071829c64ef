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

# Mend the slew misses that are left on the routed wires
# A driver whose own edge is slow gets the next larger cell of its kind. The repair's
# buffering of routed wires strung long chains (run R15), and buffers cut into slow
# wires found no rows nearby and cost 0.2 ns of setup (run R20's database), so the
# drivers are only sized.
proc slew_miss_pins {path} {
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  report_check_types -max_slew -violators -digits 3 > $path
  set_case_analysis $::env(TEST_MODE_VALUE) $test_ports
  set pins {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

proc larger_cell {cell} {
  if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size && ![get_property $lib_cell dont_use]
        && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

if {$::env(ECO_SETUP)} {
  for {set round 1} {$round <= $::env(MEND_ROUNDS)} {incr round} {
    time_routed_wires $out
    set nets [dict create]
    foreach name [slew_miss_pins $out/slew_misses.rpt] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        continue
      }
      dict set nets [get_full_name $net] [get_full_name $drivers]
    }
    set sizes [dict create]
    dict for {net_name driver_name} $nets {
      set driver [get_pins $driver_name]
      set cell [get_cells -of_objects $driver]
      if {[get_property $driver slew_max] > $::env(MEND_DRIVER_SLEW)} {
        set larger [larger_cell [get_property $cell ref_name]]
        if {$larger ne "" && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
          dict set sizes [get_full_name $cell] $larger
        }
      }
    }
    puts "route_eco: mending round $round: [dict size $nets] nets miss the slew limit, [dict size $sizes] drivers to size up"
    if {[dict size $sizes] == 0} {
      break
    }
    global_route -start_incremental
    dict for {name larger} $sizes {
      replace_cell [get_cells $name] $larger
    }
    set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
    detailed_placement
    global_connect
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
      -or_seed $::env(SEED) -verbose 1
  }
  time_routed_wires $out
  puts [format "route_eco: after mending: WNS %.3f ns, hold %.3f ns, %d slew and capacitance misses" \
    [worst_slack -max] [worst_slack -min] [electrical_misses]]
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
