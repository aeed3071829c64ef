# Scan chain stitching

# Settings
set clk_chains [expr {[info exists ::env(SCAN_CLK_CHAINS)] ? $::env(SCAN_CLK_CHAINS) : 16}]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "chains.txt"}]
set block [ord::get_db_block]

# Follow a net to the single net behind a chain of buffers
proc past_buffers {net} {
  while 1 {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      return $net
    }
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      return $net
    }
    set out [$inst findITerm X]
    if {[$out getNet] eq "NULL"} {
      return $net
    }
    set net [$out getNet]
  }
}

# Find the driver of a net: an output pin or an input port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Trace a clock pin to its port: {port inversions}
# Clock gates, buffers and inverters pass the clock, and a gated clock belongs to its master.
proc clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    if {[string match *dbBTerm* $driver]} {
      return [list [$driver getName] $inversions]
    }
    set master [[$driver getInst] getMaster]
    switch -regexp -- [$master getName] {
      {__s?dlclkp_\d+$} { set iterm [[$driver getInst] findITerm CLK] }
      {__(clk)?buf_\d+$} { set iterm [[$driver getInst] findITerm A] }
      {__(clk)?inv_\d+$} { set iterm [[$driver getInst] findITerm A]; incr inversions }
      default { return {} }
    }
  }
  return {}
}

# Order a chain through its flops
# The chain runs south through the western half of its strip and back north through the eastern half, so that
# it starts and ends near the north edge, where the scan pins are. Each half is swept in bands, east and west
# in turn, with the band count that makes the wire shortest for evenly spread flops.
proc sweep {flops southward} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set bands [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
  set rows [dict create]
  foreach flop $flops {
    set band [expr {min($bands - 1, int(([lindex $flop 2] - $bottom) * $bands / $height))}]
    if {$southward} {
      set band [expr {$bands - 1 - $band}]
    }
    dict lappend rows $band $flop
  }
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $rows $band]} {
      continue
    }
    set way [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $way -index 1 [dict get $rows $band]]
  }
  return $ordered
}

proc serpentine {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [sweep [lrange $flops 0 [expr {$half - 1}]] 1]
  set up [sweep [lrange $flops $half end] 0]
  return [concat $down $up]
}

# Collect the scan flops by clock
# A falling-edge flop must shift ahead of the rising-edge flops of its chain, so it is marked here.
set domains [dict create]
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    lappend skipped [$inst getName]
    continue
  }
  lassign $source port inversions
  set falling [expr {([regexp {__s(df|edf)[a-z]*n_\d+$} [$master getName]] + $inversions) % 2}]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y $falling]
}
foreach name $skipped {
  puts "scan_stitch: $name has no clock from a port"
}
if {[llength $skipped]} {
  error "scan_stitch: [llength $skipped] scan flops have no clock from a port, so no chain can take them"
}
dict for {port flops} $domains {
  puts "scan_stitch: [llength $flops] scan flops on $port"
}
if {[lsort [dict keys $domains]] ne {clk pclk}} {
  error "scan_stitch: scan flops on [dict keys $domains], expected clk and pclk"
}

# Cut the clk flops into strips
# The strips, west to east, go to the clk chains in the order of their scan_in pins.
proc pin_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set scan_ins {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lappend scan_ins [list $chain [pin_x $block "scan_in\[$chain\]"]]
}
set by_pin [lmap pair [lsort -integer -index 1 [lsort -integer -index 0 $scan_ins]] { lindex $pair 0 }]

set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
set chains [dict create]
for {set strip 0} {$strip < $clk_chains} {incr strip} {
  set first [expr {$strip * $count / $clk_chains}]
  set last [expr {($strip + 1) * $count / $clk_chains - 1}]
  dict set chains [lindex $by_pin $strip] [list clk [serpentine [lrange $clk_flops $first $last]]]
}
dict set chains $clk_chains [list pclk [serpentine [dict get $domains pclk]]]

# Find the scan enable
set scan_en [past_buffers [[$block findBTerm scan_en] getNet]]

# Stitch every chain
set file [open $chain_file w]
puts $file "# Scan chains of txbf, written by flow/scan_stitch.tcl: chain, position from scan_in, clock, instance, cell"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set ordered [concat [lsearch -all -inline -index 3 $flops 1] [lsearch -all -inline -index 3 $flops 0]]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: chain $chain has no scan_in or scan_out port"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous [past_buffers $in_net]

  set position 0
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
    }
    set previous [$q getNet]
    puts $file "$chain\t$position\t$clock\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
    incr position
  }

  # Drive scan_out from the last flop
  # The port comes from synthesis undriven, and the router buffers it with the other ports.
  set out_net [$out_port getNet]
  if {$out_net ne "NULL"} {
    if {[driver_of $out_net] ne ""} {
      error "scan_stitch: scan_out\[$chain\] is driven already"
    }
    $out_port disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  $out_port connect $previous
  set falling [llength [lsearch -all -index 3 $flops 1]]
  puts "scan_stitch: chain $chain on $clock, [llength $ordered] flops, $falling on the falling edge"
}
close $file

puts "scan_stitch: [dict size $chains] chains written to $chain_file"
