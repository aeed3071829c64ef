# Design loading

set_thread_count $::env(THREADS)

# Read the corners
# Stages from the clock tree on also time hold at the fast corner. The SRAMs have a
# typical view only, which stands in at both corners under its 10% derate.
proc read_corners {} {
  if {[info exists ::env(FAST_CORNER)] && $::env(FAST_CORNER)} {
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    read_liberty -corner slow $::env(SRAM_VIEW)
    read_liberty -corner fast $::env(FAST_LIB)
    read_liberty -corner fast $::env(SRAM_VIEW)
  } else {
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_VIEW)
  }
}

# Read the kit and the design
if {[string match *.v $::env(STAGE_IN)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF_VIEW)
  read_corners
  read_verilog $::env(STAGE_IN)
  link_design txbf
} else {
  read_db $::env(STAGE_IN)
  read_corners
}

# Read the constraints and the wire values
# Behind the clock tree the port budgets count from the mean arrival of the tree,
# which the constraints find once the tree is marked as built.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
