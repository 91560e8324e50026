source flow/setup.tcl
read_db $build/stitch.odb
set mode $::env(FLOW_MODE)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# worst setup paths at the slow corner
file mkdir $build/reports
set report $build/reports/place_$mode.txt
puts "timing: $mode, slow corner, after global placement"
report_tns
report_wns
report_tns > $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end
