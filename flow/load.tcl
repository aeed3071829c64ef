# Design loading

set_thread_count $::env(THREADS)

# Read the kit and the design
if {[string match *.v $::env(STAGE_IN)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_VIEW)
  read_verilog $::env(STAGE_IN)
  link_design txbf
} else {
  read_db $::env(STAGE_IN)
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_VIEW)
}

# Read the constraints and the wire values
read_sdc $::env(SDC)
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
