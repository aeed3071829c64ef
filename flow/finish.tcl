# Fill

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]

# Write the routed netlist and layout before the fill goes in
# Fill cells have no function, and the floorplan check would count them as logic.
write_verilog $out/final.v
write_def $out/routed.def

# Drop the placement blockages, so that the fill closes every gap
# The corridor's east edge keeps three sites free of logic, and left empty they
# break the nwell spacing rule (nwell.2a) in every row (run R14).
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill the gaps in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the fill by kind
set filled [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    dict incr filled $master
  }
}
dict for {master count} $filled {
  puts "finish: $count $master"
}

write_db $::env(STAGE_OUT)
write_def $out/final.def
