# slew and capacitance repair on an extracted route, in a session of its own (called from flow/eco.tcl)
# the detailed router detours long nets round the crowded rows over the macro columns, so nets that met the limit on
# the route stage's global routes miss it once routed. The repair judges every net that it leaves alone on its
# extracted wires, and builds each net that it buffers on that net's global route, which the detailed route
# followed: a repair on the placement estimate saw straight wires there and left a quarter of its nets over
# every net whose pins change loses its wires (flow/eco_nets.tcl), so that a new extraction reads only routed nets,
# and the ECO's detailed route takes up those nets alone on their new guides
set route_input $::env(ECO_SLEW_INPUT)
set route_output $::env(ECO_SLEW_OUTPUT)
set round $::env(ECO_SLEW_ROUND)
source flow/route_setup.tcl
set block [ord::get_db_block]
set spef $build/$::env(ECO_SLEW_SPEF)

# parasitics
# the resizer builds a buffered net on the global router's routes, which the estimate loads from the guides; the
# extraction then replaces the estimate of every net. The incremental start comes after the estimate, since the
# repair's own reroutes stopped on a heap underflow (GRT-0183) the other way round. The incremental routes take the
# resistance-aware layer assignment of the stage's full global routes: without it, R17's first round routed its new
# nets on M2 and M3 for up to 196 um, and five of the seven nets that its route left over the limit were among them
set_routing_layers -signal M2-M7 -clock M5-M7
estimate_parasitics -global_routing
read_spef -corner slow $spef
read_spef -corner fast $spef
global_route -start_incremental -resistance_aware

file mkdir $build/reports
set report $build/reports/eco_slew_round_$round.txt
report_check_types -max_slew -max_capacitance -violators -scene slow > $report
set file [open $report]
set over [regexp -all {VIOLATED} [read $file]]
close $file
puts "eco: slew round $round, $over pins over the slew or capacitance limit at SS on $route_input"

# pins of every net and place of every cell before the repair
source flow/eco_nets.tcl
set pins_before [eco_net_pins $block]
set cells_before [eco_cell_places $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# the same cells as the route stage's repairs; the hold buffers stay barred
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
if {$over > 0 && [catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  # after an earlier round, the guides of some changed nets miss a pin, and the repair stops on the first such net
  # (RSZ-0074, R17's second and third rounds). A new run of the repair on the placement's Steiner trees judged the
  # worst nets on straight wires and left them as they were (trial E9), so the round ends here
  puts "eco: slew repair round $round stopped: $message"
}

# legal sites for the new and resized cells, with every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [$inst getMaster] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_slew_congestion_$round.rpt

# the repair's nets that still miss the limit on their new global routes are split half way along them
# (flow/eco_split.tcl); each pass legalises its buffers around the held cells and routes the nets again
source flow/eco_split.tcl
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[catch {eco_split_find $block $pins_before $round $pass} worst]} {
    puts "eco: slew round $round split pass $pass stopped: $worst"
    break
  }
  if {[dict size $worst] == 0} break
  set cells_pass {}
  foreach inst [$block getInsts] {
    dict set cells_pass [$inst getName] [$inst getMaster]
  }
  global_route -start_incremental -resistance_aware
  if {[catch {eco_split_insert $block $worst $round $pass BUFx12f_ASAP7_75t_R} inserted]} {
    puts "eco: slew round $round split pass $pass stopped: $inserted"
    set inserted 0
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_pass [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/eco_slew_congestion_${round}_split_$pass.rpt
  if {$inserted == 0} break
}

# nets whose pins changed, or whose cells changed or moved, and the nets beside them lose their wires
lassign [eco_unwire $block $pins_before $cells_before] changed beside unwired
set added [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
puts "eco: slew round $round, $added cells added, $changed nets changed and $beside beside them, $unwired wires removed"
set file [open $build/reports/eco_slew_round_${round}_changed.txt w]
puts $file $changed
close $file
# parasitics of every net on its global route, for the session after this one: the nets that lost their wires have
# no extracted ones, and with none the timer would take them as ideal wires
if {$round == 1} {
  estimate_parasitics -global_routing -spef_file $build/[file rootname $route_output]_estimate.spef
}
report_design_area
write_db $build/$route_output
