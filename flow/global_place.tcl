# Global placement

source [file dirname [info script]]/load.tcl
source $::env(PLAN_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Start each unit's cells inside its soft region
if {$::env(PLACE_REGIONS)} {
  expr {srand($::env(SEED))}
  set seeded 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    dict for {unit box} $unit_regions {
      if {[string first "$unit." $name] == 0} {
        lassign $box x0 y0 x1 y1
        set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu)}]
        set y [expr {round(($y0 + rand() * ($y1 - $y0)) * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr seeded
        break
      }
    }
  }
  puts "place: $seeded cells start in the soft regions of their units"
  set start -skip_initial_place
} else {
  set start {}
}

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(SEED) {*}$start

write_db $::env(STAGE_OUT)
