set route_input cts.odb
source flow/route_setup.tcl
file mkdir $build/reports

# layers
# M1 carries the cell pins and rails, so signal wires start on M2, and the tree stays on M5 and above
set_routing_layers -signal M2-M7 -clock M5-M7

# capacity
# the macro columns block M1 to M4, so wires along the strip crowd the horizontal M4 and M6 tracks over the centre
# column while M5 and M7 stay nearly idle. The derating that keeps room for pin access is therefore kept to M2 and M3.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# clock wire rules
# the tree's nets carry double spacing, which the centre column cannot spare, and global route would otherwise drop
# the rule one net at a time and repeat all its overflow passes after each
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
write_guides $build/route.guide
write_db $build/grt.odb

# global-route timing
# the global-route report runs in a session of its own (flow/grt_report.tcl, reading grt.odb): an estimate from the
# global route here leaves the estimator tracking net changes, and the ECO's first repair then stopped with EST-0104
# (inconsistent parasitics state) once it had moved registers between clock leaves (R5); a trial on a placed database
# showed the same error after estimate_parasitics and one pin moved, and none without the estimate

# antennas
# the asap7 technology LEF states no antenna rules, so this check is expected to find nothing
check_antennas -report_file $build/reports/grt_antennas.txt

# detailed route
# the first passes clear most markers, and the late ones run a few workers at a time (R5: passes 9 to 11 took 19 to
# 31 minutes each on 14 threads for about 150 markers a pass), so the router stops after pass 8 (R4: 650 markers
# there) and the ECO's three route passes work on the markers left
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 4 -droute_end_iter 8 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
report_design_area

write_db $build/route.odb

# ECO in the routing session
# the router keeps its model of the routed block for the rest of the session, where a second detailed_route takes
# the nets that the repair changed; read into a new session the routed block gave every net new routes over the old
# wires (R4: 1,083,312 markers at 30% of the first pass, and 974,870 in a trial on R4's route with the guides of
# untouched nets removed), so the ECO runs here and writes its own database. An ECO error must not fail the route
# stage, since make then deletes the routed database (R5 lost three hours of routing so); the eco target fails instead
if {[catch {source flow/eco.tcl} message]} {
  puts "route: ECO stopped: $message"
}
