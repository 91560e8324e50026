# the global route that the detailed router follows, and the detailed route, on the repaired design
# (flow/route_repair.tcl writes grt_repaired.odb)
set route_input grt_repaired.odb
source flow/route_setup.tcl
file mkdir $build/reports

# global route
# an overflowing global route leaves shorts that no number of detailed-route passes removes, so the stage stops here
# unless the route fits
source flow/route_layers.tcl
# M6 over the centre column: the macros block M1 to M4 there, so M6 carries every horizontal wire across it, and
# R20's third global route overflowed M6 by 59 (at most 2 on an edge) about (174, 53) um while M4 and M7 kept room.
# The route that the detailed router follows keeps no derating on M6, where no cell pin needs access room
set_global_routing_layer_adjustment M6 0
pin_access
file delete -force $build/reports/congestion.rpt
# the same options as the first global route (flow/route.tcl)
global_route -congestion_iterations 30 -resistance_aware -allow_congestion -congestion_report_file $build/reports/congestion.rpt \
  -verbose
write_guides $build/route.guide
write_db $build/grt.odb
source flow/route_fit.tcl
set congested [congested_regions $build/reports/congestion.rpt]
set beyond [regions_beyond_reach $build/reports/congestion.rpt]
if {$beyond > 0} {
  error "route: global route overflows in $congested regions ($build/reports/congestion.rpt), so no detailed route"
}
if {$congested > 0} {
  puts "route: global route with $congested regions over capacity by one track, left to the detailed router"
} else {
  puts "route: global route without overflow"
}

# global-route timing
# the report on the global route runs in a session of its own (flow/grt_report.tcl, reading grt.odb), because an
# estimate here leaves the estimator tracking net changes, and a repair after a net change then stopped with EST-0104.
# It runs before the detailed route, so that the log shows the timing that the router starts from
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/grt_report.tcl >@ stdout 2>@ stderr

# antennas
# the asap7 technology LEF states no antenna rules, so this check is expected to find nothing
check_antennas -report_file $build/reports/grt_antennas.txt

# detailed route
# the router runs until it converges
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
report_design_area

write_db $build/route.odb
