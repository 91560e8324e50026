set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# slow and fast corners
# the fakeram views are typical only, so one file serves both corners
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# hold between clk and pclk
# the stage times one mode, and scan shift clocks clk and pclk in phase, where the apb request registers meet the core
# registers with no hold margin (R3: -225 ps over 214 endpoints in shift), so the functional mode's hold exceptions
# between them are taken off; both clocks start at zero, so each check is the one that shift makes
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
# a pclk lockup latch launches on the falling edge, which the functional 1250 ps core period meets with a rising edge
# that scan shift never has (both clocks run at the shift period there), so those latches keep no hold check here
set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks clk]
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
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

estimate_parasitics -global_routing
set report $build/reports/grt.txt
puts "route: global route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area >> $report

# antennas
# the asap7 technology LEF states no antenna rules, so this check is expected to find nothing
check_antennas -report_file $build/reports/grt_antennas.txt

# detailed route
# the router's late passes clear about a hundred markers each at 10 to 14 minutes a pass (R4: 312 after pass 10, 110
# after pass 13), so it stops after pass 11 and the ECO's route passes work on the markers left
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 10 -droute_end_iter 11 -verbose 1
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
