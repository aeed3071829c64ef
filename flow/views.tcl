# Hand-off views of one corner

set_thread_count $::env(THREADS)
set out $::env(VIEW_DIR)
set corner $::env(CORNER)

# Read the final layout with this corner alone
# With several corners loaded, the fast model would get the slow corner's clock-to-output.
read_db $::env(STAGE_IN)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_VIEW)

# Read the constraints without the drivers of the ports
# The model would count the driving cell of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the wires with this corner's rules
# Opens and shorts stop the extraction, unless the settings keep its result for a
# look at a layout that is still being routed.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(CORNER_RULES) {*}$::env(EXTRACT_ARGS)
write_spef $out/txbf_$corner.spef
read_spef $out/txbf_$corner.spef

# Write the timing model and the abstract
write_timing_model -library_name txbf_$corner $out/txbf_$corner.lib
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# Report the clock trees under the full constraints
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 3 > $out/$corner/skew.rpt
report_clock_latency -digits 3 > $out/$corner/latency.rpt

# Write the clock arrival at every register
set arrivals [open $out/$corner/arrivals.tsv w]
puts $arrivals [join {clock pin early_ns late_ns} \t]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    puts $arrivals [join [list [get_name $clock] [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
}
close $arrivals
puts [format "views: %s WNS %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
