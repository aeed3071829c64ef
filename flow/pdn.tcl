# Power grid

source [file dirname [info script]]/load.tcl

# Join every supply pin to VPWR and VGND
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Lay met5 across the die at its own pitch
# Every macro stands upright, so each met5 strap crosses the vertical met4 sides of
# every ring.
set pitch5 $::env(STRAP5_PITCH)
set offset5 [expr {$::env(STRAP5_PITCH) / 2}]

# Rails, met4 straps and the met5 straps that stand for the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP4_WIDTH) -pitch $::env(STRAP4_PITCH) \
  -offset [expr {$::env(STRAP4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP5_WIDTH) -spacing [expr {3.4 - $::env(STRAP5_WIDTH)}] \
  -pitch $pitch5 -offset $offset5 -starts_with GROUND
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macros: met5 crosses the rings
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
