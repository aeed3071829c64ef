# Scan flop insertion

# Settings
# SCAN_PLAIN matches the instances that keep their plain flops, by default the two stages of every synchronizer.
# A scan multiplexer ahead of a first stage would add a second source to the crossing, so these never shift.
set scan_plain [expr {[info exists ::env(SCAN_PLAIN)] ? $::env(SCAN_PLAIN) : {\.stage[12](\[[0-9]+\])?\$}}]
set scan_skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {^spare}}]
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan twin of a flop master
proc scan_twin {db name} {
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+)_(\d+)$} $name -> prefix kind drive]} {
    return ""
  }
  return [$db findMaster ${prefix}s${kind}_$drive]
}

# Swap every flop for its twin
# The instance is made anew with the twin's master, so that the name, place and every connection stay.
set swapped 0
set kept {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![string match sky130_fd_sc_hd__df* [$master getName]]} {
    continue
  }
  if {[regexp $scan_skip $name]} {
    continue
  }
  if {[regexp $scan_plain $name]} {
    lappend kept $name
    continue
  }
  set twin [scan_twin $db [$master getName]]
  if {$twin eq "NULL" || $twin eq ""} {
    error "scan_insert: $name is a [$master getName], which has no scan twin"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_insert: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  $scan setDoNotTouch $dont_touch
  dict incr counts "[$master getName] -> [$twin getName]"
  incr swapped
}

# Report the swap
dict for {pair count} $counts {
  puts "scan_insert: $count $pair"
}
puts "scan_insert: $swapped flops swapped, [llength $kept] kept plain"
foreach name [lsort $kept] {
  puts "scan_insert: plain $name"
}
