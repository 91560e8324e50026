# splits of the nets that a slew repair built and that still miss the limit on their own global routes (sourced by
# flow/eco_slew.tcl)
# the incremental global route takes a new net round the crowded rows over the macro columns, up to three times its
# box: in trial E10, net6303 ran from 111.8 um to 199.5 um in x over a box of 120 um and its route read 687 ps at SS.
# The resizer left such nets as they were when it met them again (6 found, 1 buffer), so each one gets a buffer at
# the placeable point half way along its route, on the loads beyond that point

# the guides of a net as a graph: boxes on one layer that touch, and boxes on adjacent layers that overlap, are
# joined, at the distance between their centres
proc split_guides {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc split_joined {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  if {abs($la - $lb) > 1} {
    return 0
  }
  if {$la == $lb} {
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
  }
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc split_centre {box} {
  lassign $box - x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# distance from a pin to a box; a pin's access point can lie just outside the guide box of its cell
proc split_gap {box x y} {
  lassign $box - x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

# the boxes nearest to a pin
proc split_ends {boxes x y} {
  set gaps {}
  foreach box $boxes {
    lappend gaps [split_gap $box $x $y]
  }
  set least [tcl::mathfunc::min {*}$gaps]
  return [lsearch -all -exact $gaps $least]
}

# shortest distances along the guides from the boxes under the driver pin; returns the distances and predecessors
proc split_paths {boxes x y} {
  set count [llength $boxes]
  set dist {}
  set prev {}
  set open {}
  foreach i [split_ends $boxes $x $y] {
    dict set dist $i 0.0
    dict set prev $i -1
    lappend open $i
  }
  set done {}
  while {[llength $open] > 0} {
    set best [lindex $open 0]
    foreach i $open {
      if {[dict get $dist $i] < [dict get $dist $best]} {
        set best $i
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    lassign [split_centre [lindex $boxes $best]] bx by
    for {set j 0} {$j < $count} {incr j} {
      if {[dict exists $done $j] || ![split_joined [lindex $boxes $best] [lindex $boxes $j]]} continue
      lassign [split_centre [lindex $boxes $j]] jx jy
      set d [expr {[dict get $dist $best] + abs($jx - $bx) + abs($jy - $by)}]
      if {![dict exists $dist $j] || $d < [dict get $dist $j]} {
        if {![dict exists $dist $j]} {
          lappend open $j
        }
        dict set dist $j $d
        dict set prev $j $best
      }
    }
  }
  return [list $dist $prev]
}

# the box of a load pin that is nearest to the driver along the guides, or -1
proc split_reach {boxes dist x y} {
  set found -1
  foreach i [split_ends $boxes $x $y] {
    if {[dict exists $dist $i] && ($found < 0 || [dict get $dist $i] < [dict get $dist $found])} {
      set found $i
    }
  }
  return $found
}

proc split_path {prev box} {
  set path {}
  while {$box >= 0} {
    lappend path $box
    set box [dict get $prev $box]
  }
  return $path
}

# a point is placeable inside the core, outside every macro and its halo and a row's width beyond it
proc split_placeable {block x y} {
  set core [$block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  set keep [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  foreach box $::split_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $keep && $x < $x1 + $keep && $y > $y0 - $keep && $y < $y1 + $keep} {
      return 0
    }
  }
  return 1
}

# the changed nets over the limit on the current global routes: a dictionary of net name to net, worst load pin and
# its slew
proc eco_split_find {block pins_before round pass} {
  set ::split_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::split_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # every net on its global route: the nets that the repair built have no other parasitics here
  estimate_parasitics -global_routing
  set listing $::build/reports/eco_slew_split_${round}_$pass.txt
  report_check_types -max_slew -violators -scene slow > $listing
  set file [open $listing]
  set lines [split [read $file] \n]
  close $file

  # the worst load pin of each changed net over the limit
  set worst {}
  foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line - pin slew]} {
      error "eco_split: unparsed line: $line"
    }
    # the database keeps the brackets of a bus bit escaped, the timer prints them plain
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      # a port
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_split: no pin $pin"
    }
    # a driver pin's own slew is left to the repair
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set name [$net getName]
    set pins {}
    foreach other [$net getITerms] {
      lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $pins]} continue
    if {![dict exists $worst $name]} {
      dict set worst $name [list $net $iterm $slew]
    }
  }
  puts "eco: slew round $round split pass $pass, [dict size $worst] changed nets over the limit on their global routes"
  return $worst
}

# a buffer on each net of eco_split_find, inside an incremental global route; returns the number inserted
proc eco_split_insert {block worst round pass buffer} {
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  dict for {name entry} $worst {
    lassign $entry net load slew
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "eco: split of $name skipped, no driver pin"
      continue
    }
    set boxes [split_guides $net]
    if {[llength $boxes] == 0} {
      puts "eco: split of $name skipped, no global route"
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    lassign [split_paths $boxes $dx $dy] dist prev
    lassign [$load getAvgXY] - lx ly
    set end [split_reach $boxes $dist $lx $ly]
    if {$end < 0} {
      puts "eco: split of $name skipped, its guides do not join the driver to [[$load getInst] getName]"
      continue
    }
    set path [split_path $prev $end]
    set half [expr {[dict get $dist $end] / 2.0}]
    set choice -1
    foreach box $path {
      lassign [split_centre [lindex $boxes $box]] x y
      if {![split_placeable $block $x $y]} continue
      if {$choice < 0 || abs([dict get $dist $box] - $half) < abs([dict get $dist $choice] - $half)} {
        set choice $box
      }
    }
    if {$choice < 0} {
      puts "eco: split of $name skipped, no placeable point on its route"
      continue
    }
    # the loads whose own path runs through the chosen box go behind the buffer
    set behind {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] - px py
      set reach [split_reach $boxes $dist $px $py]
      if {$reach >= 0 && [lsearch -exact [split_path $prev $reach] $choice] >= 0} {
        lappend behind [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign [split_centre [lindex $boxes $choice]] x y
    set x_um [expr {double($x) / $dbu}]
    set y_um [expr {double($y) / $dbu}]
    puts [format "eco: split of %s at (%.2f, %.2f), %.0f of %.0f um along its route, %d of %d loads behind, %.1f ps" \
      $name $x_um $y_um [expr {[dict get $dist $choice] / $dbu}] [expr {[dict get $dist $end] / $dbu}] \
      [llength $behind] [expr {[llength [$net getITerms]] - 1}] $slew]
    insert_buffer -buffer_cell $buffer -load_pins $behind -location [list $x_um $y_um] \
      -buffer_name split_${round}_${pass}_$inserted -net_name split_net_${round}_${pass}_$inserted
    incr inserted
  }
  return $inserted
}
