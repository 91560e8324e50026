# ECO on the routed database, on its extracted parasitics
# slew and capacitance are repaired first, on the extracted route (flow/eco_slew.tcl); setup is then repaired by
# threshold-voltage swaps and hold by swaps and buffers; the new cells are legalised around the held ones and the
# nets that the repairs changed are routed again on their guides (flow/eco_route.tcl). Slew misses that the new
# route leaves are repaired in further rounds, each routing only the nets that it changed
set setup_margin 5
set hold_margin 5
set slew_rounds 3
set openroad [list openroad -exit -no_splash -threads $::env(FLOW_THREADS)]

# extracted parasitics, from a session of their own, since the extractor rewrites the wires
set build $::env(FLOW_BUILD)
proc eco_extract_run {database spef} {
  set ::env(ECO_DATABASE) $database
  set ::env(ECO_SPEF) $spef
  exec {*}$::openroad flow/eco_extract.tcl >@ stdout 2>@ stderr
}
foreach name [glob -nocomplain -directory $build eco*.odb eco*.spef] {
  file delete $name
}
eco_extract_run route.odb eco_before.spef

# slew repair rounds, each in a session of its own; the result is the count of pins over the limit that it read
proc slew_round {round input spef output} {
  set ::env(ECO_SLEW_ROUND) $round
  set ::env(ECO_SLEW_INPUT) $input
  set ::env(ECO_SLEW_SPEF) $spef
  set ::env(ECO_SLEW_OUTPUT) $output
  exec {*}$::openroad flow/eco_slew.tcl >@ stdout 2>@ stderr
  set file [open $::build/reports/eco_slew_round_$round.txt]
  set over [regexp -all {VIOLATED} [read $file]]
  close $file
  return $over
}
slew_round 1 route.odb eco_before.spef eco_slew_1.odb
eco_extract_run eco_slew_1.odb eco_slew_1.spef

set eco_input eco_slew_1.odb
set eco_spef eco_slew_1.spef
set eco_estimate eco_slew_1_estimate_slow.spef
source flow/eco_setup.tcl
file mkdir $build/reports
# drivers with no parasitics after the estimate and the extraction
report_parasitic_annotation > $build/reports/eco_annotation.txt
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

set report $build/reports/eco.txt
set channel [open $report w]
timing_table "eco: routed database after the first slew repair, extracted" $channel
close $channel

# setup endpoints near the margin
# the new session after the repair compares its own figures with these, so no endpoint may end under the margin
# unless it was there before and has not become worse
set near [open $build/reports/eco_setup_before.txt w]
foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$setup_margin + 50}] -group_path_count 100000 \
                    -endpoint_path_count 1] {
  puts $near "[get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
}
close $near

# outlines, pins and connections before the swap, and the pins of every net and place of every cell
source flow/eco_swap_procs.tcl
source flow/eco_nets.tcl
source flow/eco_markers.tcl
set pins_before [eco_net_pins $block]
set cells_before [eco_cell_places $block]
set masters {}
set connected {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set connected [$inst getName] [connections $inst]
}

# global router state
# the global router follows every cell change, and with no state loaded it stopped the session on the first swap. An
# incremental start loads its state from the routed guides, and its end reroutes the nets that the hold repair changed
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental -resistance_aware

# setup repair by threshold-voltage swap
# each gate on a violating path, from the endpoint back, takes the next faster flavour until the endpoint meets the
# margin, unless its hold slack is under the guard. The resizer's own swap move is not used, because it also took
# cells of another outline where the faster flavour is barred
# the paths are read before any swap, since a swap frees the timer's paths
# a test case may define its own vt_swap_setup before it reads this file (tests/cases/eco_bad_*.tcl)
if {[catch {vt_swap_setup $setup_margin 15 4} message]} {
  puts "eco: setup repair stopped: $message"
}

# hold repair by threshold-voltage swap
# each gate on a failing hold path, from the endpoint back, takes the next slower flavour while every path through
# it keeps the setup margin and a guard, so that the buffers below are needed only where swaps cannot reach. A swap
# changes no wire, where a hold buffer in the crowded columns of macro pins could not be routed
if {[catch {vt_swap_hold $hold_margin [expr {$setup_margin + 20}] 2} message]} {
  puts "eco: hold swap stopped: $message"
}

set swapped [swap_check $block $masters $connected]
puts "eco: $swapped cells swapped to another threshold-voltage flavour"
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# hold repair on the extracted route
# the delay cells are open to this repair alone, and each new net takes a wire-load estimate until the new session
# below routes and extracts it
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10} \
       message]} {
  puts "eco: hold repair stopped: $message"
}
set inserted {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend inserted $inst
  }
}
puts "eco: [llength $inserted] cells inserted by the hold repair"

# legal sites for the new and resized cells
# every other cell is held, so that only the repairs' cells move
set held {}
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [$inst getMaster]} {
    incr resized
    continue
  }
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "eco: $resized cells resized by the hold repair"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# global route of the changed nets
# the incremental end routes the nets that the repair and the legaliser changed and clears their old wires. The
# routed database may keep some congestion, and without -allow_congestion the end would take up every net through a
# congested cell
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

# instance and net names
# insert_buffer gave the clock root buffer and its input net one name, which the written netlist cannot hold, so a
# net that shares its name with an instance takes a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco: net [$net getName] renamed, an instance has its name"
    $net rename [$net getName]_net
  }
}
# nets whose pins changed, or whose cells changed or moved, and the nets beside them lose their wires
lassign [eco_unwire $block $pins_before $cells_before] changed beside unwired
puts "eco: $changed nets changed and $beside beside them, $unwired wires removed"
write_db $build/eco_placed.odb

# detailed route, extraction, setup swaps and the result in new sessions
# each route takes up only the nets that lost their wires. Where the router finds no access point on a pin of a
# kept wire (DRT-1231), that pin's net loses its wires too and the route runs again; after three such stops, or a
# stop for another cause, every signal net is routed again. A route that ends with markers is not finished: the
# nets named in its markers lose their wires and are routed again, up to two more times, since in R19 the router
# spent 56 iterations on two M2 spacing markers of one net against a macro's obstruction and then stopped with them
proc eco_route_run {input output scope} {
  set ::env(ECO_ROUTE_INPUT) $input
  set ::env(ECO_ROUTE_OUTPUT) $output
  set ::env(ECO_ROUTE_SCOPE) $scope
  set log $::build/logs/[file rootname $output].log
  file mkdir $::build/logs
  # the router writes its marker report, empty if clean, only when it ends, so none is left from a run before
  file delete $::build/reports/[file rootname $output]_drc.rpt
  return [catch {exec {*}$::openroad flow/eco_route.tcl |& tee $log >@ stdout} message]
}
# a route of the nets that lost their wires, with the pins that stop the router added; 1 if it stopped three times
proc eco_route_attempts {input output} {
  file delete $::env(ECO_ROUTE_UNWIRE)
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![eco_route_run $input $output unrouted]} {
      return 0
    }
    set file [open $::build/logs/[file rootname $output].log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) } [read $file]]
    close $file
    if {$pins eq ""} {
      puts "eco: the route of $input stopped on no pin without access"
      break
    }
    set file [open $::env(ECO_ROUTE_UNWIRE) a]
    foreach {- pin} $pins {
      puts "eco: no access point on $pin, its net loses its wires"
      puts $file $pin
    }
    close $file
  }
  return 1
}
proc eco_route_changed {input output} {
  set name [file rootname $output]
  set ::env(ECO_ROUTE_UNWIRE) $::build/${name}_unwire.txt
  set ::env(ECO_ROUTE_NETS) $::build/${name}_nets.txt
  set ::env(ECO_ROUTE_KEEPOUT) $::build/${name}_keepout.txt
  file delete $::env(ECO_ROUTE_NETS) $::env(ECO_ROUTE_KEEPOUT)
  if {[eco_route_attempts $input $output]} {
    puts "eco: the route of $input stopped, so every signal net is routed again"
    if {[eco_route_run $input $output all]} {
      error "eco: the route of every signal net of $input stopped, see $::build/logs/$name.log"
    }
  }
  # markers: their nets are routed again on the routed database; a pass that stops keeps the route before it. A
  # marker against an instance, such as a macro's obstruction, also becomes a keep-out on its layer for the next
  # route alone: in trial E14 the route of net7310 alone, on R19's ECO database, came back to the same macro edge
  # with the same two markers
  for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [eco_marker_nets $::build/reports/${name}_drc.rpt] markers nets boxes
    if {!$markers} {
      puts "eco: the route of $input ends with no marker"
      return
    }
    if {![llength $nets]} {
      puts "eco: the $markers markers of the route of $input name no net, so no route can take them up"
      break
    }
    puts "eco: the route of $input ends with $markers markers on [llength $nets] nets ([join $nets {, }]), which lose\
      their wires and are routed again (pass $pass)"
    file copy -force $::build/$output $::build/${name}_markers.odb
    file copy -force $::build/reports/${name}_drc.rpt $::build/reports/${name}_markers_drc.rpt
    set file [open $::env(ECO_ROUTE_NETS) w]
    puts $file [join $nets \n]
    close $file
    set file [open $::env(ECO_ROUTE_KEEPOUT) a]
    foreach box $boxes {
      puts $file $box
    }
    close $file
    if {[eco_route_attempts ${name}_markers.odb $output]} {
      puts "eco: the route of the marked nets stopped, so the route before it is kept with its markers"
      file copy -force $::build/${name}_markers.odb $::build/$output
      file copy -force $::build/reports/${name}_markers_drc.rpt $::build/reports/${name}_drc.rpt
      break
    }
    file delete $::env(ECO_ROUTE_NETS)
  }
  file delete $::env(ECO_ROUTE_KEEPOUT)
  lassign [eco_marker_nets $::build/reports/${name}_drc.rpt] markers nets
  if {$markers} {
    puts "eco: the route of $input ends with $markers markers on [join $nets {, }]"
  } else {
    puts "eco: the route of $input ends with no marker"
  }
}
proc eco_swap_run {input spef output} {
  set ::env(ECO_SWAP_INPUT) $input
  set ::env(ECO_SWAP_SPEF) $spef
  set ::env(ECO_SWAP_OUTPUT) $output
  exec {*}$::openroad flow/eco_final_swap.tcl >@ stdout 2>@ stderr
}
set ::env(ECO_SETUP_MARGIN) $setup_margin
set ::env(ECO_HOLD_MARGIN) $hold_margin
eco_route_changed eco_placed.odb eco_routed_1.odb
eco_extract_run eco_routed_1.odb eco_after_1.spef
eco_swap_run eco_routed_1.odb eco_after_1.spef eco_swapped_1.odb
set result 1
for {set round 2} {$round <= $slew_rounds} {incr round} {
  set previous [expr {$round - 1}]
  set over [slew_round $round eco_swapped_$previous.odb eco_after_$previous.spef eco_slew_$round.odb]
  if {$over == 0} break
  # a round whose repair stopped before it changed a net would route nothing: its route, extraction and swaps
  # took 7 minutes in R17's second and third rounds
  set file [open $build/reports/eco_slew_round_${round}_changed.txt]
  set changed [string trim [read $file]]
  close $file
  if {$changed == 0} {
    puts "eco: slew round $round changed no net, so the rounds end"
    break
  }
  eco_route_changed eco_slew_$round.odb eco_routed_$round.odb
  eco_extract_run eco_routed_$round.odb eco_after_$round.spef
  eco_swap_run eco_routed_$round.odb eco_after_$round.spef eco_swapped_$round.odb
  set result $round
}
if {$round > $slew_rounds} {
  puts "eco: $slew_rounds slew rounds run, pins over the limit may remain"
}
set ::env(ECO_REPORT_INPUT) eco_swapped_$result.odb
set ::env(ECO_REPORT_SPEF) eco_after_$result.spef
exec {*}$openroad flow/eco_report.tcl >@ stdout 2>@ stderr
file copy -force $build/eco_swapped_$result.odb $build/eco.odb
