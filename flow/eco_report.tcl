# the ECO's result in a session of its own, on the extraction of the new route (called from flow/eco.tcl)
set eco_input $::env(ECO_REPORT_INPUT)
set eco_spef $::env(ECO_REPORT_SPEF)
source flow/eco_setup.tcl
set setup_margin $::env(ECO_SETUP_MARGIN)

set report $build/reports/eco.txt
set channel [open $report a]
timing_table "eco: after repair, new session on the extracted new route" $channel
close $channel
foreach scene [get_scenes *] {
  report_checks -path_delay max -scenes $scene -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $scene -format end -group_path_count 5 >> $report
}
report_design_area >> $report

# slew and capacitance limits in every scene
set limits $build/reports/eco_limits.txt
report_check_types -max_slew -max_capacitance -violators > $limits
set file [open $limits]
set over [regexp -all -line {VIOLATED} [read $file]]
close $file
puts "eco: $over slew and capacitance misses over all scenes on the extracted new route, listed in $limits"

# setup against the routed database
# rerouting the new nets moves their neighbours' wires too, so an endpoint under the margin may lose up to 10 ps. An
# endpoint that loses more, or that was more than 50 ps over the margin before, rejects the database
set tolerance 10
set file [open $build/reports/eco_setup_before.txt]
set before {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line endpoint slack
  if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint]} {
    dict set before $endpoint $slack
  }
}
close $file
set worse 0
set lost 0
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {[dict exists $before $endpoint] && $slack >= [dict get $before $endpoint]} continue
  puts [format "eco: %s at %.1f ps, %s before" $endpoint $slack \
    [expr {[dict exists $before $endpoint] ? [format "%.1f ps" [dict get $before $endpoint]] : "over the margin"}]]
  if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - $tolerance} {
    incr worse
  } else {
    incr lost
  }
}
if {$worse} {
  error "eco: $worse setup endpoints ended under the $setup_margin ps margin more than $tolerance ps worse than on the\
    routed database"
}
puts "eco: $lost setup endpoints under the $setup_margin ps margin lost up to $tolerance ps against the routed database,\
  none more"
