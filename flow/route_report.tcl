# Routed timing and figures

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]

# Extract the routed wires
# One set of nominal rules serves both corners here. The sign-off extracts each
# corner with its own rules. Shorts and opens that the router left are counted
# below, and do not stop the extraction of the other nets.
extract_parasitics -ext_model_file $::env(ROUTE_RCX_RULES) -allow_connection_faults
write_spef $out/routed.spef
read_spef $out/routed.spef

# Write the worst paths and the timing figures
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -corner fast > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/skew.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# Count the nets that the router left without wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set file [open $out/unrouted.txt w]
puts $file [join $unrouted \n]
close $file

# Count the router's violations from its report
set drc 0
set file [open $::env(ROUTE_DRC_REPORT)]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc
  }
}
close $file

set figures [open $out/figures.txt w]
puts $figures [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\nrouter_violations %d\nunrouted_nets %d" \
  $wns $tns $hold $drc [llength $unrouted]]
close $figures
puts [format "route_report: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d router violations, %d nets without wire" \
  $wns $tns $hold $drc [llength $unrouted]]

write_verilog $out/routed.v
