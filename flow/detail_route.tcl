# Detailed route

source [file dirname [info script]]/load.tcl
set out [file dirname $::env(STAGE_OUT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route on the guides, met1 to met4 only
# A time limit, where the settings give one, ends a route that does not close with its
# violations left in the report.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set limit {}
if {$::env(ROUTE_TIME_LIMIT) > 0} {
  set limit [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $::env(SEED) -verbose 1 {*}$limit

write_db $::env(STAGE_OUT)
