# Floorplan

source [file dirname [info script]]/load.tcl
source $::env(PLAN_TCL)

# Make the outline and rows
initialize_floorplan -die_area $die_box -core_area $core_box -site $::env(SITE)
make_tracks

# Find the macros by master and hierarchy
set store {}
set cal {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_cal_mem\M} $name]} {
    lappend cal $inst
  } elseif {[regexp {^u_store\W+mem\W+(\d+)\M} $name -> index]} {
    dict set store $index $inst
  } else {
    error "floorplan: macro $name belongs to no slot"
  }
}
if {[dict size $store] != 12 || [llength $cal] != 1} {
  error "floorplan: found [dict size $store] store macros and [llength $cal] calibration macros, expected 12 and 1"
}

# Place the store columns and the calibration macro
dict for {index slot} $store_slots {
  lassign $slot x y orient
  set inst [dict get $store $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: store macro $index [$inst getName] at $x $y $orient"
}
lassign $cal_slot x y orient
set inst [lindex $cal 0]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
$inst setPlacementStatus FIRM
puts "floorplan: calibration macro [$inst getName] at $x $y $orient"

# Take the rows out of the channels, where only wires go
# The global placer does not keep out of soft blockages, so the channels lose
# their rows instead.
set site_w [[lindex [$block getRows] 0] getSpacing]
dict for {name spec} $channels {
  lassign $spec x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set orient [$row getOrient]
    set row_name [$row getName]
    set left [expr {($x0 - [$box xMin]) / $site_w}]
    set right [expr {([$box xMax] - $x1) / $site_w}]
    set right_x [expr {[$box xMax] - $right * $site_w}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${row_name}_a $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $site_w
    }
    if {$right > 0} {
      odb::dbRow_create $block ${row_name}_b $site $right_x [$box yMin] $orient HORIZONTAL $right $site_w
    }
    incr cut
  }
  puts "floorplan: $name takes $cut rows"
}

# Put rows back where the middle channel meets the outer and write channels
# Each keeps the orientation of the other rows at its height and their site grid.
set core_x0 [[$block getCoreArea] xMin]
set row_at [dict create]
foreach row [$block getRows] {
  dict set row_at [[$row getBBox] yMin] [list [$row getSite] [$row getOrient]]
}
dict for {name spec} $feeds {
  lassign $spec x0 y0 x1 y1
  set x0 [expr {$core_x0 + int(ceil((round($x0 * $dbu) - $core_x0) / double($site_w))) * $site_w}]
  set sites [expr {(round($x1 * $dbu) - $x0) / $site_w}]
  set made 0
  foreach y [lsort -integer [dict keys $row_at]] {
    if {$y < round($y0 * $dbu) || $y + [[lindex [dict get $row_at $y] 0] getHeight] > round($y1 * $dbu)} {
      continue
    }
    lassign [dict get $row_at $y] site orient
    odb::dbRow_create $block ${name}_$made $site $x0 $y $orient HORIZONTAL $sites $site_w
    incr made
  }
  puts "floorplan: $name gets $made rows of $sites sites"

}

# Cut the rows around the macros and place the taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Place the pins
source $::env(PINS_TCL)

# Reserve the corridor: few cells, and no met2 or met4 wires of the base
# The routing blockage runs out to the die edge, or the router takes the core
# margin as a vertical path instead.
lassign $corridor_box x0 y0 x1 y1
create_blockage -region $corridor_box -max_density $::env(CORRIDOR_DENSITY)
set x0 [expr {[[$block getDieArea] xMin] / double($dbu)}]
foreach layer {met2 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
puts "floorplan: corridor $x0 $y0 $x1 $y1, placement density $::env(CORRIDOR_DENSITY)%, met2 and met4 blocked"

# Keep cells off the corridor's east edge
# A cell that abuts the met2 blockage has no way west from its pins but met1, and
# the router left a met1 short there on two of five routes.
create_blockage -region [list $x1 $y0 [expr {$x1 + $::env(CORRIDOR_EDGE_GAP)}] $y1]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
