# Delivered constraints of one mode

set_thread_count $::env(THREADS)
set out $::env(VIEW_SDC_OUT)
set source_sdc $::env(MODE_SDC)

# Read the final layout with every hand-off corner and its extracted wires
# The port budgets are given from the register nearest the mean clock arrival, and
# with the three corners loaded that register is the nearest at all of them at once.
read_db $::env(STAGE_IN)
set corners [dict keys $::env(CORNER_LIBS)]
define_corners {*}$corners
dict for {corner lib} $::env(CORNER_LIBS) {
  read_liberty -corner $corner $lib
  read_liberty -corner $corner $::env(SRAM_VIEW)
}
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_DIR)/txbf_$corner.spef
}

# Read the mode's constraints after the clock tree
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Write them out as plain SDC
write_sdc -digits 4 $out.raw

# Join the continued lines into commands
set commands {}
set command ""
set raw [open $out.raw]
foreach line [split [read $raw] \n] {
  if {$command eq "" && ([string match "#*" $line] || [string trim $line] eq "")} {
    continue
  }
  append command $line \n
  if {![string match {*\\} $line]} {
    lappend commands $command
    set command ""
  }
}
close $raw

# Leave out the library of the port drivers and repeated commands
# The writer names the slow library on every driving cell, which a session at another
# corner does not have, and repeats the SRAM derates once for each corner.
set kept {}
set seen [dict create]
foreach command $commands {
  regsub {^(set_driving_cell) -library \S+} $command {\1} command
  if {[dict exists $seen $command]} {
    continue
  }
  dict set seen $command 1
  lappend kept $command
}

# Write the delivered file
set sdc [open $out w]
puts $sdc "# txbf constraints of mode $::env(MODE), written by make views from $source_sdc"
puts $sdc "# on $::env(STAGE_IN) after the clock tree. Port delays count from the clock pin"
puts $sdc "# of the register nearest the mean clock arrival at [join $corners {, }]."
puts -nonewline $sdc [join $kept ""]
close $sdc
file delete $out.raw

# Report the reference pins that the port budgets use
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [join $kept ""]] {
  lappend references $pin
}
puts [format "write_sdc: %s, %d commands, %d clocks, reference pins %s" \
  [file tail $out] [llength $kept] [llength [all_clocks]] [join [lsort -unique $references] " "]]
