# outlines, pins and connections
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

proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] - base flavour]} {
    return NULL
  }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}
# the worst slack is read from the worst path, because the timer's own worst slack can go wrong after cell swaps
proc worst_path_slack {} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $worst slack]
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
          # a swap that leaves the endpoint or the worst path worse is undone
          set endpoint_slack [get_property $endpoint slack_max]
          set worst [worst_path_slack]
          set before [$inst getMaster]
          $inst swapMaster $master
          if {[get_property $endpoint slack_max] < $endpoint_slack || [worst_path_slack] < $worst} {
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

proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] - base flavour]} {
    return NULL
  }
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$slower eq "NULL" || [cell_shape $master] ne [cell_shape $slower]} {
    return NULL
  }
  return $slower
}
if {![llength [info procs vt_swap_hold]]} {
  proc vt_swap_hold {margin setup_guard rounds} {
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
      set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack]
      if {![llength $ends]} break
      set paths {}
      foreach path_end $ends {
        lappend paths [[$path_end path] pins]
      }
      set round_swaps 0
      foreach pins $paths {
        set endpoint [lindex $pins 0]
        foreach pin $pins {
          if {[get_property $endpoint slack_min] >= $margin} break
          if {[get_property $pin direction] ne "output"} continue
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell eq ""} continue
          set inst [sta::sta_to_db_inst $cell]
          if {[[$inst getMaster] isBlock]} continue
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
          set master [slower_master [$inst getMaster]]
          if {$master eq "NULL"} continue
          if {[get_property $pin slack_max] < $setup_guard} continue
          # a swap that leaves the endpoint's hold no better, or a path through the cell under the setup guard, is
          # undone
          set endpoint_slack [get_property $endpoint slack_min]
          set before [$inst getMaster]
          $inst swapMaster $master
          if {[get_property $endpoint slack_min] <= $endpoint_slack || [get_property $pin slack_max] < $setup_guard} {
            $inst swapMaster $before
            continue
          }
          incr round_swaps
        }
      }
      puts "eco: hold round $round, [llength $ends] endpoints under the margin, $round_swaps swaps to a slower flavour"
      incr swaps $round_swaps
      if {!$round_swaps} break
    }
    return $swaps
  }
}

# every swapped cell must keep its outline, pins and nets, or the routed wires no longer meet them
proc swap_check {block masters connected} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "eco: $name was added by the setup repair"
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
    error "eco: the setup repair removed cells"
  }
  return $swapped
}
