# Placed timing and figures

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]
estimate_parasitics -placement

# Write the worst paths and the summary figures
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu) / 1e6}]
set figures [open $out/figures.txt w]
puts $figures [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\ncells %d\ncell_area_mm2 %.4f\ndie_area_mm2 %.4f" \
  $wns $tns $hold $cells [expr {$cell_area / 1e6}] $die_area]
close $figures
puts [format "report: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d cells, %.3f mm2 of cells" \
  $wns $tns $hold $cells [expr {$cell_area / 1e6}]]

write_def $out/placed.def
write_verilog $out/placed.v
