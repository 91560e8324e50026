# ECO on the routed database, on its extracted parasitics
# setup is repaired by threshold-voltage swaps and hold by swaps and buffers; the new cells are legalised around the
# held ones and every signal net is routed again on its guides (flow/eco_route.tcl). Slew is not repaired here: the
# buffers of a design repair on the extracted route left a detailed route that did not converge in R15 and trial E6
set setup_margin 5
set hold_margin 5

# extracted parasitics, from a session of their own, since the extractor rewrites the wires
set build $::env(FLOW_BUILD)
set ::env(ECO_DATABASE) route.odb
set ::env(ECO_SPEF) eco_before.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_extract.tcl >@ stdout 2>@ stderr
file delete $build/eco.odb $build/eco_placed.odb $build/eco_routed.odb $build/eco_swapped.odb

set eco_input route.odb
set eco_spef eco_before.spef
source flow/eco_setup.tcl
file mkdir $build/reports
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

set report $build/reports/eco.txt
set channel [open $report w]
timing_table "eco: routed database, extracted" $channel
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

# outlines, pins and connections before the swap
source flow/eco_swap_procs.tcl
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
global_route -start_incremental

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
write_db $build/eco_placed.odb

# detailed route of the changed nets, extraction, setup swaps and the result in new sessions
# the routing session reads every net that kept its wires as routed and takes up only the others
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_route.tcl >@ stdout 2>@ stderr
set ::env(ECO_DATABASE) eco_routed.odb
set ::env(ECO_SPEF) eco_after.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_extract.tcl >@ stdout 2>@ stderr
set ::env(ECO_SETUP_MARGIN) $setup_margin
set ::env(ECO_HOLD_MARGIN) $hold_margin
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_final_swap.tcl >@ stdout 2>@ stderr
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_report.tcl >@ stdout 2>@ stderr
file copy -force $build/eco_swapped.odb $build/eco.odb
