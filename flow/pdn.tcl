# Power grid

source [file dirname [info script]]/load.tcl

# Join every supply pin to VPWR and VGND
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Find the ground sides of the turned calibration macro's ring
set cal {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]] && [$inst getOrient] in {R90 R270}} {
    lappend cal $inst
  }
}
if {[llength $cal] != 1} {
  error "pdn: expected one turned macro, found [llength $cal]"
}
set sides {}
foreach mpin [[[$cal getMaster] findMTerm vssd1] getMPins] {
  foreach box [$mpin getGeometry] {
    set rect [$box getBox]
    [$cal getTransform] apply $rect
    if {[[$box getTechLayer] getName] eq "met4" && [$rect dx] > [$rect dy]} {
      lappend sides [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
    }
  }
}
set sides [lsort -real $sides]
if {[llength $sides] != 2} {
  error "pdn: expected two horizontal met4 ground sides on [$cal getName], found [llength $sides]"
}

# Fit the met5 pitch so that a ground strap lies on each ground side and a power
# strap on the power side inside the lower one. The ring's own pitch of 3.4 um
# between ground and power sides sets the pair spacing.
set span [expr {[lindex $sides 1] - [lindex $sides 0]}]
set count [expr {round($span / $::env(STRAP5_PITCH))}]
set pitch5 [expr {round($span / $count / 0.005) * 0.005}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set offset5 [expr {fmod([lindex $sides 0] - $core_y0, $pitch5)}]
puts [format "pdn: met5 pitch %.3f um, offset %.3f um, over the ring sides of %s at %.2f and %.2f um" \
  $pitch5 $offset5 [$cal getName] {*}$sides]

# Rails, met4 straps and the met5 straps that stand for the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH) -pitch $::env(STRAP4_PITCH) \
  -offset [expr {$::env(STRAP4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP5_WIDTH) -spacing [expr {3.4 - $::env(STRAP5_WIDTH)}] \
  -pitch $pitch5 -offset $offset5 -starts_with GROUND
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros: met5 crosses the store rings and lies on the turned one
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo $::env(MACRO_GRID_HALO) -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Check both nets
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
