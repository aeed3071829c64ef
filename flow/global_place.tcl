# Global placement

source [file dirname [info script]]/load.tcl
source $::env(PLAN_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Start each unit's cells inside its soft region
# Synthesis keeps the unit in the names of registers only, so every other cell
# takes the unit that most of its neighbours on small nets belong to.
if {$::env(PLACE_REGIONS)} {
  set unit_of [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(lanes\[\d+\]|u_[a-z_]+)\.} $name -> unit] && [dict exists $unit_regions $unit]} {
      dict set unit_of [$inst getId] $unit
    }
  }
  set small_nets {}
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [llength $iterms] > 16} {
      continue
    }
    lappend small_nets [lmap iterm $iterms {[$iterm getInst] getId}]
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set votes [dict create]
    foreach ids $small_nets {
      set units {}
      foreach id $ids {
        if {[dict exists $unit_of $id]} {
          lappend units [dict get $unit_of $id]
        }
      }
      foreach id $ids {
        if {![dict exists $unit_of $id]} {
          foreach unit $units {
            dict incr votes "$id $unit"
          }
        }
      }
    }
    set best [dict create]
    dict for {key count} $votes {
      lassign $key id unit
      if {![dict exists $best $id] || [lindex [dict get $best $id] 1] < $count} {
        dict set best $id [list $unit $count]
      }
    }
    dict for {id pair} $best {
      dict set unit_of $id [lindex $pair 0]
    }
  }

  expr {srand($::env(SEED))}
  set seeded 0
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[$inst isFixed] || ![dict exists $unit_of $id]} {
      continue
    }
    lassign [dict get $unit_regions [dict get $unit_of $id]] x0 y0 x1 y1
    $inst setLocation [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu)}] \
      [expr {round(($y0 + rand() * ($y1 - $y0)) * $dbu)}]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  puts "place: $seeded cells start in the soft regions of their units"
  set start -skip_initial_place
} else {
  set start {}
}

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(SEED) {*}$start

write_db $::env(STAGE_OUT)
