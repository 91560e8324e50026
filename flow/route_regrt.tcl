# the second global route, of the design after repair round 1, whose parasitics round 2 reads (flow/route_repair.tcl)
set route_input grt_repaired_1.odb
source flow/route_setup.tcl
file mkdir $build/reports
source flow/route_layers.tcl
pin_access
# the same options as the first global route (flow/route.tcl)
global_route -congestion_iterations 30 -resistance_aware -allow_congestion \
  -congestion_report_file $build/reports/congestion_second.rpt -verbose
write_db $build/grt_second.odb
source flow/route_fit.tcl
puts "route: second global route, [congested_regions $build/reports/congestion_second.rpt] congested regions"
