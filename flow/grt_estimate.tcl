# global-route parasitics for the route stage's repairs, in a session of its own (called from flow/route.tcl)
# the global router stops its session (signal 11) on a change to a net that it has not routed, so the repairs run in
# a session that has made no global route
set route_input cts.odb
source flow/route_setup.tcl
file mkdir $build/reports
source flow/route_layers.tcl

pin_access
# the same options as the final global route, so that the repairs see the detours that it makes
global_route -congestion_iterations 30 -resistance_aware -allow_congestion \
  -congestion_report_file $build/reports/congestion_estimate.rpt -verbose
write_guides $build/route_estimate.guide
estimate_parasitics -global_routing -spef_file $build/grt_estimate.spef
puts "route: global route of the tree database, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
