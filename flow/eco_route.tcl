# detailed route of the ECO's placement, in a session of its own (called from flow/eco.tcl)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
read_db $build/eco_placed.odb
set_routing_layers -signal M2-M7 -clock M5-M7

# detailed route of every signal net on its guides
# with the other nets' wires kept, the router found no access point on a flip-flop's scan input and stopped
# (DRT-1231), so every signal wire is removed first and the router runs until it converges as in the route stage
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc $build/reports/eco_route_drc.rpt -output_maze $build/reports/eco_route_maze.log \
  -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.txt
write_db $build/eco_routed.odb
