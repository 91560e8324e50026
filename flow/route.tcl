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

# repair on the global route
# until R6 the slew, setup and hold repairs ran after detailed routing, and their changed nets sent the router over
# every net again (R6: guides for every net, 36,791 markers in its first pass). They run here instead, on parasitics
# from the global route, and the global router takes only the nets that they changed. R6's global route read -74.7 ps
# of setup slack and -26.9 ps of hold slack where its extracted route read -181.3 ps and -46.4 ps, so the margins take
# most of that gap, and the slew margin is for the 1,005 pins that sign-off found over the limit on R6's route
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
# with the global route as the estimator's source, the estimator had each net that a new buffer changed routed
# again before the next step, and slew repair had not reported the first step of its 55,798 nets after 20 minutes
# (R7's first two tries, with and without the incremental global route open). The estimate of the unchanged nets is
# kept, and the changed nets take placement estimates until the global router takes them once, after the legaliser
# (on R6's global route the slew repair then took 17 seconds)
est::set_parasitics_src placement
set_placement_padding -global -left 1 -right 1
# a repair that stops keeps the changes made so far, which are legalised and routed like the others
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  puts "route: slew repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 80 -repair_tns 100} message]} {
  puts "route: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 30} message]} {
  puts "route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: global route, after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_guides $build/route.guide
write_db $build/grt.odb

# global-route timing
# the full report on the global route runs in a session of its own (flow/grt_report.tcl, reading grt.odb)

# antennas
# the asap7 technology LEF states no antenna rules, so this check is expected to find nothing
check_antennas -report_file $build/reports/grt_antennas.txt

# detailed route
# the first passes clear most markers and the later ones few (R6: 27,586 after pass 0, 1,374 after pass 5 and
# 1,073 after pass 8, passes 6 to 8 taking 32 minutes on 14 threads), so the router stops after pass 5
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 2 -droute_end_iter 6 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
report_design_area

write_db $build/route.odb
