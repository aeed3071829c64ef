# Timing repair of the ECO on its extracted wires

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/edit.tcl
set out [file dirname $::env(STAGE_OUT)]
set mode [file rootname [file tail $::env(SDC)]]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Read the router's own repair settings
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
}
lassign [split $::env(SIGNAL_LAYERS) -] bottom top

# Carry the router's report forward, for a pass that has nothing to route
file copy -force $::env(ROUTE_DRC_IN) $out/route_drc.rpt

# Keep the clock trees out of reach of the repair
# Their cells, nets and the registers and macros that they clock are marked
# dont_touch for this session and released before the database is written.
set clocks [clock_network $block {clk pclk}]
set objects [lmap item [concat [dict get $clocks cells] [dict get $clocks nets]] {lindex $item 1}]
foreach item [dict get $clocks sinks] {
  lappend objects [[lindex $item 1] getInst]
}
set held {}
foreach object $objects {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
puts "eco_repair: [llength [dict get $clocks cells]] clock cells, [llength [dict get $clocks nets]] clock nets and [llength [dict get $clocks sinks]] clock sinks held"

# Time the routed wires at each corner on its own extraction
# The constraints are read again on the extracted wires, because the port
# budgets count from the mean clock arrival that they find when they are read.
source [file dirname [info script]]/../flow/extract.tcl
proc time_eco_wires {out} {
  time_routed_wires $out
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
proc report_slack {label} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "setup %.3f ns, hold %.3f ns at %s" [worst_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] $corner]
  }
  puts "eco_repair: $label: [join $figures {; }]"
}

# Repair the misses and route only what changed, round by round
# Neither repair moves cells, and hold repair does not take its last steps,
# which may change the clock tree. Hold is repaired only where it misses its
# margin, because the repair would otherwise pad base paths that the ECO never
# touched. The scan shift pass repairs hold alone.
set touched [dict create]
foreach name [read_lines $::env(TOUCHED_IN)] {
  dict set touched $name 1
}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  time_eco_wires $out
  report_slack "round $round in $mode"
  if {[worst_slack -min] >= 0 && ([worst_slack -max] >= 0 || !$::env(ECO_SETUP))} {
    break
  }
  global_route -start_incremental
  set before [snapshot $block]
  # Keep every base cell at least at its size
  # In run E5 the repair took four clkbuf_16 and two buf_16 on nets to the store
  # macros down to clkbuf_1 behind new buffers, and their routed wires then missed
  # the slew limit by up to 1.4 ns.
  if {$::env(ECO_SETUP)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves -skip_size_down
  }
  if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_last_gasp -skip_cell_moves
  }
  legalize_changed $block $before
  global_connect
  lassign [changes $block $before] changed nets
  foreach name $nets {
    dict set touched $name 1
  }
  puts "eco_repair: [llength $changed] cells changed, [destroy_wires $block $nets] of [llength $nets] touched nets lose their wires"
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $::env(SEED) -verbose 1
}

# Size up the drivers of the ECO's nets that miss the slew limit on their wires
# The setup repair buffers and sizes on the guides, so a new buffer on a long
# routed net can miss the limit, and so can the driver of a rebuilt tree or of a
# net whose buffer the move took out. Every net that an earlier stage of the ECO
# changed counts. A driver goes to size 4 at once, and one size up in each later
# round. The scan shift pass only adds hold
# buffers and is left out. Sign-off's extraction reads these wires about 10%
# slower than this one, so the mending holds the tighter limit ECO_MEND_SLEW.
for {set round 1} {$::env(ECO_SETUP) && $round <= $::env(ECO_ROUNDS)} {incr round} {
  time_eco_wires $out
  set_max_transition $::env(ECO_MEND_SLEW) [current_design]
  set sizes [dict create]
  foreach name [slew_miss_pins $out/slew_misses.rpt] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![dict exists $touched [get_full_name $net]] || [llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set larger [larger_cell [get_property $cell ref_name] 4]
    if {$larger ne "" && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      dict set sizes [get_full_name $cell] $larger
    }
  }
  puts "eco_repair: mending round $round: [dict size $sizes] drivers of repaired or new nets to size up"
  if {[dict size $sizes] == 0} {
    break
  }
  global_route -start_incremental
  set before [snapshot $block]
  dict for {name larger} $sizes {
    replace_cell [get_cells $name] $larger
  }
  legalize_changed $block $before
  global_connect
  lassign [changes $block $before] changed nets
  puts "eco_repair: [llength $changed] cells changed, [destroy_wires $block $nets] of [llength $nets] touched nets lose their wires"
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
  puts "eco_repair: [router_violations $out/route_drc.rpt] router violations left, routing again with seed [expr {$::env(SEED) + $try}]"
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed [expr {$::env(SEED) + $try}] -verbose 1
}

# Repair the antennas of the rerouted nets
for {set try 1} {$try <= $::env(ECO_ROUNDS)} {incr try} {
  set antennas [check_antennas -report_file $out/antenna.rpt]
  puts "eco_repair: $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
  global_route -start_incremental
  set before [snapshot $block]
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  legalize_changed $block $before
  global_connect
  lassign [changes $block $before] changed nets
  puts "eco_repair: [llength $changed] cells changed, [destroy_wires $block $nets] of [llength $nets] touched nets lose their wires"
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -or_seed $::env(SEED) -verbose 1
}

# Write the timing of the result
time_eco_wires $out
report_slack "result in $mode"
puts "eco_repair: [router_violations $out/route_drc.rpt] router violations"

# Pass the nets that the ECO changed to the next stage
write_lines $out/touched_nets.txt [lsort [dict keys $touched]]

foreach object $held {
  $object setDoNotTouch 0
}
write_db $::env(STAGE_OUT)
