# Script step on the saved design

source [file dirname [info script]]/load.tcl
puts "flow: running $::env(STEP_SCRIPT)"
source $::env(STEP_SCRIPT)

write_db $::env(STAGE_OUT)
