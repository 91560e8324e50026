# nets that an ECO session changes, and their wires (sourced by flow/eco.tcl and flow/eco_slew.tcl)
# the ECO's detailed route takes up only nets without wires, so a session removes the wires of every net whose pins
# or cells it changed. A new cell legalised beside a flip-flop can take the access point that a kept wire ends on, and
# the router then stops on that pin (DRT-1231), so the signal nets of the cells beside a changed cell lose their
# wires too

proc eco_net_pins {block} {
  set pins_of {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins_of [$net getName] [lsort $pins]
  }
  return $pins_of
}

# a cell's place is its outline and pin shapes, location and orientation, so that a threshold-voltage swap, which
# keeps all of them, changes no net
source flow/eco_swap_procs.tcl
proc eco_cell_places {block} {
  set shapes {}
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $shapes [$master getName]]} {
      dict set shapes [$master getName] [cell_shape $master]
    }
    dict set places [$inst getName] [list [dict get $shapes [$master getName]] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# removes the wires and returns the counts: nets changed, nets beside a changed cell, wires removed
proc eco_unwire {block pins_before cells_before {reach 0.54}} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set bin [expr {5 * $dbu}]
  set changed {}
  set moved {}
  set places [eco_cell_places $block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $places $name]} {
      continue
    }
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $pins]} {
      dict set changed [$net getName] $net
    }
  }

  # cells beside a changed cell: the same row, within reach of its edges
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend bins "[$box yMin],$x" $inst
    }
  }
  set beside {}
  foreach inst $moved {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    for {set x [expr {$low / $bin}]} {$x <= $high / $bin} {incr x} {
      if {![dict exists $bins "[$box yMin],$x"]} continue
      foreach other [dict get $bins "[$box yMin],$x"] {
        set near [$other getBBox]
        if {[$near xMax] < $low || [$near xMin] > $high} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $changed [$net getName]]} {
            dict set beside [$net getName] $net
          }
        }
      }
    }
  }
  set unwired 0
  foreach nets [list $changed $beside] {
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
      }
    }
  }
  return [list [dict size $changed] [dict size $beside] $unwired]
}
