# ECO edit helpers

# State of one cell: master, place, orientation and the nets on its signal pins
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Net lists passed between the ECO's stages, one name a line
proc write_lines {path lines} {
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
}
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Signal pins of a cell or a net in one direction, and whether a cell is a buffer
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc net_pins {net direction} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq $direction ? $iterm : [continue]}}]
}
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Record every cell and every port's pin box
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    dict set ports [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $cells $ports]
}

# Ports whose pins moved since the snapshot
proc moved_ports {block before} {
  set ports [lindex $before 1]
  set moved {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[dict get $ports [$bterm getName]] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend moved $bterm
    }
  }
  return $moved
}

# Cells added, removed, resized, moved or rewired since the snapshot, and every net they or a moved port touch
proc changes {block before} {
  set cells [lindex $before 0]
  set seen [dict create]
  set changed {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set now [cell_state $inst]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    lappend changed $name
    foreach {pin net} [lindex $now 3] {
      dict set nets $net 1
    }
    if {[dict exists $cells $name]} {
      foreach {pin net} [lindex [dict get $cells $name] 3] {
        dict set nets $net 1
      }
    }
  }
  dict for {name state} $cells {
    if {![dict exists $seen $name]} {
      lappend changed $name
      foreach {pin net} [lindex $state 3] {
        dict set nets $net 1
      }
    }
  }
  foreach bterm [moved_ports $block $before] {
    dict set nets [[$bterm getNet] getName] 1
  }
  return [list $changed [dict keys $nets]]
}

# Legalize the new, resized and moved cells, with every other cell locked in place
# The legalizer would otherwise shift base cells to make room, and each of them
# would count against the ECO's share of disturbed cells.
proc legalize_changed {block before} {
  set cells [lindex $before 0]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroy the wires of the named nets, so that the router routes them anew
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Kind of a cell on a clock net: tree (buffer, inverter, clock gate), diode or sink
proc clock_cell_kind {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
                      || [get_property $cell is_clock_gate])} {
    return tree
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return sink
    }
  }
  if {$cell eq "" || ![get_property $cell is_sequential]} {
    return diode
  }
  return sink
}

# Cells, nets, sinks and diodes of the clock trees from the given ports, each with its clock
proc clock_network {block ports} {
  set kinds [dict create]
  set cells {}
  set nets {}
  set sinks {}
  set diodes {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no clock net at port $port"
    }
    lappend queue [list $port [$bterm getNet]]
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] clock net
    lappend nets [list $clock $net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![dict exists $kinds [$master getName]]} {
        dict set kinds [$master getName] [clock_cell_kind $master]
      }
      switch [dict get $kinds [$master getName]] {
        tree {
          lappend cells [list $clock $inst]
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend queue [list $clock [$output getNet]]
            }
          }
        }
        diode {
          lappend diodes [list $clock $iterm]
        }
        default {
          lappend sinks [list $clock $iterm]
        }
      }
    }
  }
  return [dict create cells $cells nets $nets sinks $sinks diodes $diodes]
}

# Pins over their slew limit, constant nets too
proc slew_miss_pins {path} {
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  report_check_types -max_slew -violators -digits 3 > $path
  set_case_analysis $::env(TEST_MODE_VALUE) $test_ports
  set pins {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

# Next larger usable cell of the same kind, the smallest of at least the given size if there is one
proc larger_cell {cell {least 0}} {
  if {![regexp {^(.*)_(\d+)$} $cell -> base size]} {
    return ""
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${base}_*] {
    if {[regexp "^${base}_(\\d+)\$" [get_name $lib_cell] -> other] && $other > $size
        && ![get_property $lib_cell dont_use]} {
      lappend sizes $other
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  set sizes [lsort -integer $sizes]
  foreach other $sizes {
    if {$other >= $least} {
      return ${base}_$other
    }
  }
  return ${base}_[lindex $sizes end]
}
