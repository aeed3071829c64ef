# Delivered constraints in a plain timing session

set sdc_file $::env(CHECK_SDC)
set label "[file tail $sdc_file] with [file tail [lindex $::env(CHECK_LIBS) 0]]"
set problems {}

# Commands that a delivered SDC may hold
set sdc_commands {
  current_design create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_hierarchy_separator
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group sdc_version
}

# Look at the first word of every command
puts "check_sdc: reading $sdc_file"
if {[catch {open $sdc_file} channel]} {
  puts "check_sdc: FAIL $label: $channel"
  exit 1
}
set number 0
set start 0
set count 0
set command ""
foreach line [split [read $channel] \n] {
  incr number
  if {$command eq ""} {
    set start $number
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} {
      continue
    }
  }
  append command $line
  if {[string match {*\\} $line]} {
    continue
  }
  incr count
  set word [lindex [split [string trim $command]] 0]
  if {$word ni $sdc_commands} {
    lappend problems "line $start: '$word' is not a constraint command"
  }
  set command ""
}
close $channel

# Read the design with nothing but its Liberty and netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design txbf

# Read the constraints, and keep every message that reading gives
# A constraint whose object is not found is only a warning, and the timer goes on without it.
set log $::env(CHECK_LOG)
sta::redirect_file_begin $log
set failed [catch {read_sdc $sdc_file} message]
sta::redirect_file_end
if {$failed} {
  lappend problems "reading stopped: $message"
}
set channel [open $log]
foreach line [split [read $channel] \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems $line
  }
}
close $channel
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  lappend problems "no clock is defined"
}

# Report
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "check_sdc: $problem"
  }
  if {[llength $problems] > 10} {
    puts "check_sdc: and [expr {[llength $problems] - 10}] more"
  }
  puts "check_sdc: FAIL $label: [llength $problems] problems"
  exit 1
}
puts "check_sdc: PASS $label: $count commands, every one applied, $clocks clocks"
