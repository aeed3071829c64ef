# Clock trees of one layout at one corner

source [file dirname [info script]]/edit.tcl
set_thread_count $::env(THREADS)

# Read the layout with this corner alone
read_db $::env(STAGE_IN)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_VIEW)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Extract the wires with this corner's rules and the kit's via resistance
source [file dirname [info script]]/../flow/extract.tcl
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# Name the cell or port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return -
}

# Write every clock cell with its place, and every sink with its driver and arrival
set network [clock_network $block {clk pclk}]
set file [open $::env(STAGE_OUT) w]
puts $file [join {kind clock name master x_um y_um orient driver early_ns late_ns} \t]
foreach item [dict get $network cells] {
  lassign $item clock inst
  lassign [$inst getLocation] x y
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "CLOCK"} {
      set input [net_driver [$iterm getNet]]
    }
  }
  if {$input eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        set input [net_driver [$iterm getNet]]
        break
      }
    }
  }
  puts $file [join [list cell $clock [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] $input - -] \t]
}
foreach item [dict get $network sinks] {
  lassign $item clock iterm
  set inst [$iterm getInst]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $file [join [list sink $clock [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] - - - \
    [net_driver [$iterm getNet]] [format %.4f $early] [format %.4f $late]] \t]
}
foreach item [dict get $network diodes] {
  lassign $item clock iterm
  set inst [$iterm getInst]
  puts $file [join [list diode $clock [$inst getName] [[$inst getMaster] getName] - - - \
    [net_driver [$iterm getNet]] - -] \t]
}
close $file
puts "clock_tree: [llength [dict get $network cells]] clock cells, [llength [dict get $network sinks]] sinks and\
  [llength [dict get $network diodes]] diodes written to $::env(STAGE_OUT)"
