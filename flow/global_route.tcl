# Global route

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Hold back part of each layer for detailed routing
# met1 carries the cells' pins and the rails, and met4 the straps of the grid.
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Route
# A route that still overflows stops here, unless the settings accept it for a run
# whose violations are listed as open.
set congestion {}
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -congestion_report_file $out/congestion.rpt {*}$congestion

# Repair timing on the routed wires and route the changes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose
global_route -congestion_report_file $out/congestion.rpt {*}$congestion

# Repair antennas on the routed guides
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# Write the routed estimates
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $out/hold.rpt
puts [format "global_route: WNS %.3f ns, TNS %.3f ns, hold %.3f ns" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $::env(STAGE_OUT)
