# ECO on the routed database
# the slew, setup and hold repairs that insert or resize cells run on the global route (flow/route.tcl), since their
# changed nets sent the router over every net again when they ran here (R4 to R6). What is left on the extracted
# route is repaired by swapping cells to a faster threshold-voltage flavour: in this library the flavours of a cell
# share its outline and pin shapes and differ only in their implant layers, so a swap changes no wire, and the stage
# needs no routing
set route_input route.odb
source flow/route_setup.tcl
file mkdir $build/reports

set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# extracted parasitics, from a session of their own (flow/eco_extract.tcl), since the extractor rewrites the wires
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}

set report $build/reports/eco.txt
puts "eco: routed database, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report
}

# outlines, pins and connections before the swap
proc cell_shape {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  return [lsort $pins]
}
set masters {}
set connected {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set connected [$inst getName] [connections $inst]
}

# global router state
# the global router follows every cell swap in the database, and with no state loaded it stopped the session on the
# first swap (signal 11 in its dirty-net callback, on R6's routed database); an incremental start loads its state
# from the routed database's guides in seconds. No incremental end follows, since no wire changes
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# setup repair by threshold-voltage swap
# each gate on a setup-violating path, from the endpoint back, takes the next faster flavour (regular to low, low to
# super-low) until the endpoint meets the margin, unless its hold slack is under the guard. The resizer's own swap
# move is not used: it also took cells of another outline where the same cell's faster flavour is barred (R7:
# HB2xp67_ASAP7_75t_L to BUFx2_ASAP7_75t_SL), which the check below caught. The tree's nets keep their cells, and
# the paths are read before any swap, since a swap frees the timer's paths (run E2: signal 11 in Path::vertex).
# A test case may define its own vt_swap_setup before it reads this file (tests/cases/eco_bad_*.tcl)
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] - base flavour]} {
    return NULL
  }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}
if {![llength [info procs vt_swap_setup]]} {
  proc vt_swap_setup {margin hold_guard rounds} {
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
      set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1 \
        -sort_by_slack]
      if {![llength $ends]} break
      # each path lists its pins from the endpoint back to the startpoint
      set paths {}
      foreach path_end $ends {
        lappend paths [[$path_end path] pins]
      }
      set round_swaps 0
      foreach pins $paths {
        set endpoint [lindex $pins 0]
        foreach pin $pins {
          if {[get_property $endpoint slack_max] >= $margin} break
          if {[get_property $pin direction] ne "output"} continue
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell eq ""} continue
          set inst [sta::sta_to_db_inst $cell]
          if {[[$inst getMaster] isBlock]} continue
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
          set master [faster_master [$inst getMaster]]
          if {$master eq "NULL"} continue
          if {[get_property $pin slack_min] < $hold_guard} continue
          # a swap that leaves the endpoint or the worst slack of the block worse is undone (R7: without this the
          # worst slack fell from -357.7 to -585.2 ps while the TNS rose; which swaps did that was not traced)
          set endpoint_slack [get_property $endpoint slack_max]
          set worst [sta::worst_slack -max]
          set before [$inst getMaster]
          $inst swapMaster $master
          if {[get_property $endpoint slack_max] < $endpoint_slack || [sta::worst_slack -max] < $worst} {
            $inst swapMaster $before
            continue
          }
          incr round_swaps
        }
      }
      puts "eco: setup round $round, [llength $ends] endpoints under the margin, $round_swaps swaps to a faster flavour"
      incr swaps $round_swaps
      if {!$round_swaps} break
    }
    return $swaps
  }
}
if {[catch {vt_swap_setup 5 15 4} message]} {
  puts "eco: setup repair stopped: $message"
}

# every swapped cell must keep its outline, pins and nets, or the routed wires no longer meet them
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added by the repair"
  }
  if {[dict get $connected $name] ne [connections $inst]} {
    error "eco: the nets on the pins of $name changed"
  }
  set before [dict get $masters $name]
  if {$before eq [$inst getMaster]} continue
  if {[cell_shape $before] ne [cell_shape [$inst getMaster]]} {
    error "eco: $name changed from [$before getName] to [[$inst getMaster] getName], whose outline or pins differ"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: the repair removed cells"
}
puts "eco: $swapped cells swapped to another threshold-voltage flavour"

# instance and net names
# insert_buffer gave the clock root buffer and its input net one name, which the written netlist cannot hold, so a
# net that shares its name with an instance takes a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco: net [$net getName] renamed, an instance has its name"
    $net rename [$net getName]_net
  }
}

write_db $build/eco.odb

# result on the same wires
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
set channel [open $report a]
puts $channel "after repair: $swapped cells swapped"
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report
}
report_clock_skew >> $report
report_design_area >> $report
