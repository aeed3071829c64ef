# Fill

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]

# Write the routed netlist and layout before the fill goes in
# Fill cells have no function, and the floorplan check would count them as logic.
write_verilog $out/final.v
write_def $out/routed.def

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
