# Extraction of the routed wires

# Set the kit's resistance of each via cut
foreach {layer ohms} $::env(VIA_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract each corner with its own rules and time it on them
# Maximum RC serves the slow corner and minimum RC the fast one, as in sign-off.
# Shorts and opens that the router left do not stop the extraction of the other nets.
proc time_routed_wires {out} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
    write_spef $out/routed_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out/routed_$corner.spef
  }
}
