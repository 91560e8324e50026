# slew and capacitance repair on a global route of the route stage, in a session of its own
# the congestion passes of a global route send long nets round the crowded rows over the macro columns, where M6
# alone runs along the strip, so nets that met the slew limit on the estimate route miss it on the route that the
# router follows (563 pins at SS on R15's); the repair reads a global route's parasitics, and the next global route
# of the repaired design detours other nets (150 pins after one round in trial S1), so the repair runs twice:
# round 1 on the first global route (flow/route.tcl), round 2 on the second (flow/route_regrt.tcl), and the detailed
# router follows a third (flow/route_detail.tcl)
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set round $::env(ROUTE_REPAIR_ROUND)
set route_input [dict get {1 grt_first.odb 2 grt_second.odb} $round]
set route_output [dict get {1 grt_repaired_1.odb 2 grt_repaired.odb} $round]
source flow/route_setup.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
estimate_parasitics -global_routing
set report $build/reports/grt_slew_round_$round.txt
report_check_types -max_slew -max_capacitance -violators -scene slow > $report
set file [open $report]
puts "route: repair round $round, [regexp -all {VIOLATED} [read $file]] pins over the slew or capacitance limit at SS on $route_input"
close $file

# the same cells and padding as the route stage's repairs
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} -left 0 -right 0
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  puts "route: slew repair round $round stopped: $message"
}
if {[catch {detailed_placement} message]} {
  puts "route: legalisation with padding stopped: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
check_placement -verbose
global_connect
report_design_area
write_db $build/$route_output
