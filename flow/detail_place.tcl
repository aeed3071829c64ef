# Detailed placement

source [file dirname [info script]]/load.tcl
source $::env(PLAN_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Buffer the ports and legalize, with room beside the cells that break npc.2
# The output buffers drive the port's load from the die's edge, which the
# smallest buffer did only at 0.6 ns of slew at the slow corner.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement

# Repair slew, capacitance and fanout on the legal places
estimate_parasitics -placement
repair_design

# Repair setup on the legal places, with the wires of the placement
repair_timing -setup

# Drop the corridor's density cap before the spare cells go in, because the
# legalizer keeps every cell out of it and the placement check counts the taps
# under it as faults
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Seed the corridor with spare cells, their inputs tied low
lassign $corridor_box x0 y0 x1 y1
set tie [[ord::get_db] findMaster $::env(TIE_CELL)]
set group 0
for {set y [expr {$y0 + $::env(SPARE_PITCH) / 2.0}]} {$y < $y1} {set y [expr {$y + $::env(SPARE_PITCH)}]} {
  set low [odb::dbNet_create $block spare_low_$group]
  set tie_inst [odb::dbInst_create $block $tie spare_tie_$group]
  [$tie_inst findITerm LO] connect $low
  set cells [list $tie_inst]
  set index 0
  foreach master_name $::env(SPARE_CELLS) {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${group}_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
    incr index
  }
  set x [expr {round(($x0 + 2) * $dbu)}]
  foreach inst $cells {
    $inst setLocation $x [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr group
}
puts "place: $group spare groups in the corridor"

# Legalize the spare cells and mirror cells for shorter wires
detailed_placement
optimize_mirroring

# Join the supply pins of every cell added since the power grid
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
