# The global route stage's preparation and first route with 10 extra iterations, congestion
# allowed, so that the overflow and the congestion report of a placement that does not route
# clean are written (groute_probe.log, groute_probe_congestion.rpt). Nothing is saved.
set ::groute_probe_iterations 10
source $::env(FLOW_DIR)/global_route.tcl
