# Clock tree

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Build the trees of clk and pclk
# The SRAM clock pins are sinks of the register tree like any flop, so that the
# capture registers beside each macro see the clock edge that reads it.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/skew_before_repair.rpt

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose

# Write the tree's figures
estimate_parasitics -placement
report_clock_skew > $out/skew.rpt
report_clock_latency > $out/latency.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast > $out/hold.rpt
puts [format "cts: WNS %.3f ns, TNS %.3f ns, hold %.3f ns" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $::env(STAGE_OUT)
