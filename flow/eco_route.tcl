# detailed route of the nets that the ECO changed, in a session of its own (called from flow/eco.tcl)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
read_db $build/eco_placed.odb
set_routing_layers -signal M2-M7 -clock M5-M7

# incremental detailed route
# passes 0 to 2 route only the nets without wires, which the incremental global route end cleared, and the later
# passes take up only the workers with a marker, so the router runs until it converges as in the route stage
detailed_route -output_drc $build/reports/eco_route_drc.rpt -output_maze $build/reports/eco_route_maze.log \
  -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.txt
write_db $build/eco_routed.odb
