# Steering bus move on the routed base

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/edit.tcl
set out [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
lassign [split $::env(SIGNAL_LAYERS) -] bottom top

# Take out the fill
remove_fillers

# Remove the corridor's routing blockage
# It is found as the met2 and met4 obstructions that reach the west edge of the
# die. Their common box is the corridor that the moved nets take.
set die [$block getDieArea]
set core [$block getCoreArea]
set corridor {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {met2 met4} || [$box xMin] > [$die xMin]} {
    continue
  }
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts "eco: removing the $layer blockage [format {%.2f %.2f %.2f %.2f} {*}[lmap value $shape {expr {$value / double($dbu)}}]] um"
  dict lappend corridor $layer $shape
  odb::dbObstruction_destroy $obstruction
}
if {![dict exists $corridor met2] || ![dict exists $corridor met4]} {
  error "eco: no met2 and met4 blockage reaches the west edge"
}
lassign [lindex [dict get $corridor met2] 0] corridor_x0 corridor_y0 corridor_x1 corridor_y1
set corridor_x0 [expr {max($corridor_x0, [$core xMin])}]

# Time the base under the ECO's constraints on its extracted wires
source [file dirname [info script]]/../flow/extract.tcl
time_routed_wires $out
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Start an incremental route, so that only the edits below are routed again
global_route -start_incremental
set before [snapshot $block]

# Move the steering pins
source $::env(PINS_TCL)
set moved [moved_ports $block $before]
puts "eco: [llength $moved] pins moved"

# Take the setup slack of each moved port's paths before the move
set slacks [dict create]
foreach bterm $moved {
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths -path_delay max -corner slow $direction [get_ports [$bterm getName]]] 0]
  dict set slacks [$bterm getName] [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# A net is tied off when its driver is a cell without inputs
proc tied_off {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# Find the unused buffers in the corridor
# A spare is a buffer of the plain chain's kind with nothing on its output and its input tied off.
set spares {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < $corridor_x0 || $x >= $corridor_x1 || $y < $corridor_y0 || $y >= $corridor_y1} {
    continue
  }
  if {[[$inst getMaster] getName] ne $::env(ECO_BUFFER_CELL)} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || ![tied_off $net])} {
      set free 0
    }
  }
  if {$free} {
    lappend spares $inst
  }
}
puts "eco: [llength $spares] spare buffers in the corridor"

# Take the nearest spare buffer within reach of a place, or make a new one there
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set used_spares 0
set new_buffers 0
proc chain_buffer {block master name x y spare_ok} {
  global spares reach used_spares new_buffers
  set best -1
  set best_distance $reach
  foreach index [expr {$spare_ok ? [lsearch -all -not $spares {}] : {}}] {
    set box [[lindex $spares $index] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best >= 0} {
    set inst [lindex $spares $best]
    lset spares $best {}
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    incr used_spares
    return $inst
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  incr new_buffers
  return $inst
}

# Buffer each moved net along the corridor
# The buffers that stood alone between the port and its logic (the port buffer
# and hold buffers, each with a single load) are taken out, because the chain
# replaces them and its wire gives the hold margin that they gave. A chain then
# starts beside the logic's driver, or at the pin of an input, and has a buffer
# every span of its length up to the far end. Every buffer but the one beside
# an output's driver stands in the corridor. A net whose path had less than
# ECO_FAST_SLACK of setup slack before the move gets the fast chain, of new
# buffers only.
set chains [dict create \
  plain [list [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)] [expr {$::env(ECO_BUFFER_SPAN) * $dbu}] 1] \
  fast [list [[ord::get_db] findMaster $::env(ECO_FAST_BUFFER_CELL)] [expr {$::env(ECO_FAST_BUFFER_SPAN) * $dbu}] 0]]
set margin [expr {[[[ord::get_db] findMaster $::env(ECO_FAST_BUFFER_CELL)] getWidth] / 2.0}]
set x_low [expr {$corridor_x0 + $margin}]
set x_high [expr {$corridor_x1 - $margin}]
set removed_buffers 0
set chain_ends [dict create]
foreach bterm $moved {
  set net [$bterm getNet]
  set port [$bterm getName]
  set label [string map {[ _ ] {}} $port]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]

  # Walk from the pin through the lone buffers to the logic
  set lone {}
  set old_nets [list $net]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [net_pins $net OUTPUT]
    while {[llength $driver] == 1 && [is_buffer [$driver getInst]]} {
      set input_net [[signal_pins [$driver getInst] INPUT] getNet]
      if {$input_net eq "NULL" || [llength [$input_net getBTerms]] || [llength [net_pins $input_net INPUT]] != 1} {
        break
      }
      lappend lone [$driver getInst]
      lappend old_nets $input_net
      set driver [net_pins $input_net OUTPUT]
    }
    if {[llength $driver] != 1} {
      error "eco: output $port is driven by [llength $driver] cells"
    }
    set ends [list $driver]
  } else {
    set ends [net_pins $net INPUT]
    while {[llength $ends] == 1 && [is_buffer [$ends getInst]]} {
      set output_net [[signal_pins [$ends getInst] OUTPUT] getNet]
      if {$output_net eq "NULL" || [llength [$output_net getBTerms]]} {
        break
      }
      lappend lone [$ends getInst]
      lappend old_nets $output_net
      set ends [net_pins $output_net INPUT]
    }
    if {[llength $ends] == 0} {
      error "eco: input $port has no load"
    }
  }

  # Take out the lone buffers and the nets between them
  foreach iterm $ends {
    $iterm disconnect
  }
  foreach inst $lone {
    odb::dbInst_destroy $inst
    incr removed_buffers
  }
  foreach old [lrange $old_nets 1 end] {
    odb::dbNet_destroy $old
  }

  # Join the chain's ends: the logic's driver and the pin for an output, the pin and the logic's loads for an input
  set end_x 0.0
  set end_y 0.0
  foreach iterm $ends {
    set box [[$iterm getInst] getBBox]
    set end_x [expr {$end_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $ends]}]
    set end_y [expr {$end_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $ends]}]
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [list $end_x $end_y $pin_x $pin_y] from_x from_y to_x to_y
    set upstream [odb::dbNet_create $block eco_${label}_0]
    $ends connect $upstream
    set tail $net
  } else {
    lassign [list $pin_x $pin_y $end_x $end_y] from_x from_y to_x to_y
    set upstream $net
    set tail [odb::dbNet_create $block eco_${label}_tail]
    foreach iterm $ends {
      $iterm connect $tail
    }
  }

  # Place the buffers and join them up
  set chain [expr {[dict get $slacks $port] < $::env(ECO_FAST_SLACK) ? "fast" : "plain"}]
  lassign [dict get $chains $chain] master span spare_ok
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $span)))}]
  set kinds {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set x [expr {$from_x + $share * ($to_x - $from_x)}]
    if {$index > 0 || [$bterm getIoType] ne "OUTPUT"} {
      set x [expr {min(max($x, $x_low), $x_high)}]
    }
    set y [expr {$from_y + $share * ($to_y - $from_y)}]
    set buffer [chain_buffer $block $master eco_buf_${label}_$index $x $y $spare_ok]
    lappend kinds [expr {[string match eco_buf_* [$buffer getName]] ? "new" : "spare"}]
    set input {}
    set output {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        if {[$iterm getIoType] eq "INPUT"} {
          set input $iterm
        } else {
          set output $iterm
        }
      }
    }
    $input connect $upstream
    if {$index < $count - 1} {
      set upstream [odb::dbNet_create $block eco_${label}_[expr {$index + 1}]]
    } else {
      set upstream $tail
    }
    $output connect $upstream
  }
  dict set chain_ends $port $buffer
  puts [format "eco: %s %s, %.3f ns of slack before, %d lone buffers out, %.0f um, %s chain of %d buffers (%s)" \
    [string tolower [$bterm getIoType]] $port [dict get $slacks $port] [llength $lone] [expr {$length / $dbu}] \
    $chain $count [join $kinds ", "]]
}
puts "eco: [expr {$used_spares + $new_buffers}] buffers on the moved nets, $used_spares of them spare cells, $new_buffers new, $removed_buffers lone buffers taken out"

# Take the single-load buffers out of the logic behind each moved input
# These are hold buffers of the base. The chain's wire now gives the hold
# margin that they gave, and the later input needs their delay back. The hold
# repair of both modes puts back whatever is still needed.
set cone_buffers 0
foreach bterm $moved {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set queue [list [[lindex [signal_pins [dict get $chain_ends [$bterm getName]] OUTPUT] 0] getNet]]
  set visited [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    foreach iterm [net_pins $net INPUT] {
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {[dict exists $visited [$inst getName]] || [[$inst getMaster] isBlock] || $cell eq ""
          || [get_property $cell is_sequential]} {
        continue
      }
      dict set visited [$inst getName] 1
      foreach output [signal_pins $inst OUTPUT] {
        set next [$output getNet]
        if {$next eq "NULL" || [llength [$next getBTerms]]} {
          continue
        }
        if {[get_property $cell is_buffer] && [llength [net_pins $next INPUT]] == 1} {
          set load [net_pins $next INPUT]
          $load disconnect
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $next
          $load connect $net
          lappend queue $net
          incr cone_buffers
        } else {
          lappend queue $next
        }
      }
    }
  }
  puts "eco: [dict size $visited] cells behind [$bterm getName], $cone_buffers single-load buffers taken out"
}

# Rebuild the repeater chains behind each moved input as shallow trees
# The base's repair strung the load enables of the output stage through chains of
# up to six buffers and inverters along the beat registers, which cost the later
# input about 1.6 ns. Where a driver's repeaters reach ECO_TREE_LOADS loads or
# more, ECO_TREE_DEPTH deep or more, within ECO_TREE_SPAN (um, half perimeter with
# the driver), they are taken out, and the loads of each polarity, sorted along the
# longer side of their spread, get one buffer or inverter for every ECO_TREE_GROUP.
# The driver must be a repeater itself, because a logic gate that drove one strong
# repeater cannot drive the whole tree's first level. Longer chains to few loads
# carry a signal across the die and stay.
proc is_inverter {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_inverter]}]
}
proc repeater_tree {net parity} {
  set repeaters {}
  set leaves {}
  set depth 0
  foreach iterm [net_pins $net INPUT] {
    set inst [$iterm getInst]
    set output [signal_pins $inst OUTPUT]
    set inverter [is_inverter $inst]
    if {([is_buffer $inst] || $inverter) && ![$inst isDoNotTouch] && [llength $output] == 1
        && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
      lassign [repeater_tree [$output getNet] [expr {$parity ^ $inverter}]] below_repeaters below_leaves below_depth
      lappend repeaters $inst {*}$below_repeaters
      lappend leaves {*}$below_leaves
      set depth [expr {max($depth, $below_depth + 1)}]
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return [list $repeaters $leaves $depth]
}
set tree_masters [list [[ord::get_db] findMaster $::env(ECO_TREE_BUFFER_CELL)] \
  [[ord::get_db] findMaster $::env(ECO_TREE_INVERTER_CELL)]]
set tree_cells 0
set tree_removed 0
foreach bterm $moved {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set queue [list [[lindex [signal_pins [dict get $chain_ends [$bterm getName]] OUTPUT] 0] getNet]]
  set visited [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    lassign [repeater_tree $net 0] repeaters leaves depth
    set extent 0
    set drivers [net_pins $net OUTPUT]
    if {[llength $drivers] == 1 && [llength $leaves] >= $::env(ECO_TREE_LOADS)
        && ([is_buffer [$drivers getInst]] || [is_inverter [$drivers getInst]])} {
      set boxes [lmap leaf $leaves {[[lindex $leaf 0] getInst] getBBox}]
      lappend boxes [[$drivers getInst] getBBox]
      set extent [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
                        + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
    }
    if {$depth >= $::env(ECO_TREE_DEPTH) && $extent > 0 && $extent <= $::env(ECO_TREE_SPAN) * $dbu} {
      foreach leaf $leaves {
        [lindex $leaf 0] disconnect
      }
      foreach inst $repeaters {
        set output_net [[signal_pins $inst OUTPUT] getNet]
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} {
          odb::dbNet_destroy $output_net
        }
        incr tree_removed
      }

      # Group the loads of each polarity along the longer spread of all loads
      set points {}
      foreach leaf $leaves {
        set box [[[lindex $leaf 0] getInst] getBBox]
        lappend points [list {*}$leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set xs [lmap point $points {lindex $point 2}]
      set ys [lmap point $points {lindex $point 3}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
      set made {}
      foreach parity {0 1} {
        set members_all [lsort -integer -index $axis [lsearch -all -inline -index 1 -exact $points $parity]]
        if {![llength $members_all]} {
          continue
        }
        set master [lindex $tree_masters $parity]
        set groups [expr {int(ceil([llength $members_all] / double($::env(ECO_TREE_GROUP))))}]
        set size [expr {int(ceil([llength $members_all] / double($groups)))}]
        for {set group 0} {$group < $groups} {incr group} {
          set members [lrange $members_all [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
          set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 2}]] / double([llength $members])}]
          set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 3}]] / double([llength $members])}]
          set name [$net getId]_${parity}_$group
          set inst [odb::dbInst_create $block $master eco_tree_$name]
          $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
          $inst setPlacementStatus PLACED
          [signal_pins $inst INPUT] connect $net
          set branch [odb::dbNet_create $block eco_branch_$name]
          [signal_pins $inst OUTPUT] connect $branch
          foreach point $members {
            [lindex $point 0] connect $branch
          }
          lappend made [expr {$parity ? "inverter" : "buffer"}]
          incr tree_cells
        }
      }
      puts "eco: net [$net getName] behind [$bterm getName]: [llength $repeaters] repeaters up to $depth deep\
        to [llength $leaves] loads, now [llength [lsearch -all $made buffer]] buffers and\
        [llength [lsearch -all $made inverter]] inverters"
    }
    foreach iterm [net_pins $net INPUT] {
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {[dict exists $visited [$inst getName]] || [[$inst getMaster] isBlock] || $cell eq ""
          || [get_property $cell is_sequential]} {
        continue
      }
      dict set visited [$inst getName] 1
      foreach output [signal_pins $inst OUTPUT] {
        if {[$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "eco: $tree_removed repeaters taken out, $tree_cells tree cells in"

# Legalize the new buffers and join their supplies
legalize_changed $block $before
global_connect

# Route again the nets whose pins changed
lassign [changes $block $before] changed nets
puts "eco: [llength $changed] cells changed, [destroy_wires $block $nets] of [llength $nets] touched nets lose their wires"
write_lines $out/touched_nets.txt [lsort $nets]
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $::env(SEED) -verbose 1

write_db $::env(STAGE_OUT)
