set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set route_input grt.odb
source flow/route_setup.tcl
file mkdir $build/reports

# timing on the global route
# the database holds the global route's guides, from which the estimate reads each net's layers
set_routing_layers -signal M2-M7 -clock M5-M7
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

