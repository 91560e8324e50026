source flow/setup.tcl
read_db $build/scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# scan_en and test_mode are left free in the flow, because repair skips a net that case analysis holds and scan_en
# reaches every scan flop
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routing layers
set_routing_layers -signal M1-M7 -clock M1-M7

# placement density
# the target is the cells' share of the rows they can use, plus room for the buffers and tree still to come
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set density [expr {min(0.70, $cell_area / $row_area + 0.20)}]
puts [format "place: cells %.0f um2 in %.0f um2 of rows (%.1f%%), density %.2f" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] $density]

# register anchors
# each bit's read slice (bypass register, read multiplexer and port A bus gate) is held in its channel at its own
# height over the macros' 84 um, and its port B gate in the south band below, so that bus A runs over the macros on
# M6 beside the fill write data and bus B along the band. Left free, the placer pulls the bypass and port registers
# towards the fill unit and spreads the bus gates along the band
proc macro_box {pattern} {
  set block [ord::get_db_block]
  set box {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
    set bbox [$inst getBBox]
    if {![llength $box]} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    lassign $box left bottom right top
    set box [list [expr {min($left, [$bbox xMin])}] [expr {min($bottom, [$bbox yMin])}] \
      [expr {max($right, [$bbox xMax])}] [expr {max($top, [$bbox yMax])}]]
  }
  if {![llength $box]} {
    error "place: no macro matches $pattern"
  }
  return $box
}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "place: no register $name"
  }
  return $inst
}

# the combinational loads of an output, optionally only those whose name starts with a prefix
proc loads_of {inst {prefix ""}} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      if {$prefix ne "" && ![string match "$prefix*" [$cell getName]]} continue
      if {[lsearch -exact $loads $cell] < 0} {
        lappend loads $cell
      }
    }
  }
  return $loads
}

# each cell goes into the row nearest its height, at every other site from the given edge of a column, and into the
# next free row above when its own is full
proc anchor_at_heights {label targets left right from_right} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.27 * $dbu)}]
  set rows [expr {[$core dy] / $row}]
  set left [expr {[$core xMin] + (($left - [$core xMin] + $site - 1) / $site) * $site}]
  set right [expr {[$core xMin] + (($right - [$core xMin]) / $site) * $site}]
  set used {}
  set anchored {}
  foreach {inst height} $targets {
    set width [[$inst getMaster] getWidth]
    if {$width > $right - $left} {
      error "place: [$inst getName] does not fit in x [expr {$left / double($dbu)}]..[expr {$right / double($dbu)}]"
    }
    set index [expr {max(0, round(double($height - [$core yMin]) / $row - 0.5))}]
    while {1} {
      if {$index >= $rows} {
        error "place: no free row for [$inst getName] above [expr {$height / double($dbu)}] um"
      }
      set filled [expr {[dict exists $used $index] ? [dict get $used $index] : 0}]
      if {$filled + $width <= $right - $left} break
      incr index
    }
    if {$from_right} {
      set x [expr {[$core xMin] + ($right - $filled - $width - [$core xMin]) / $site * $site}]
    } else {
      set x [expr {$left + $filled}]
    }
    dict set used $index [expr {$filled + 2 * $width}]
    $inst setLocation $x [expr {[$core yMin] + $index * $row}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
  set indices [lsort -integer [dict keys $used]]
  puts [format "place: %d %s anchored in x %.1f..%.1f, rows %.1f..%.1f um" [llength $anchored] $label \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {([$core yMin] + [lindex $indices 0] * $row) / double($dbu)}] \
    [expr {([$core yMin] + ([lindex $indices end] + 1) * $row) / double($dbu)}]]
  return $anchored
}

# the row ends beside the macro halos hold the endcaps
set halo [expr {round(1.08 * $dbu)}]
set endcap [expr {round(0.3 * $dbu)}]
set anchored {}

# read slices, each half of a channel beside its own macro, and the port B gates below the channel
# the bus gates of group 0 are flat cells, those of the later groups sit in the group's own stage
proc is_bus_b {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match *bus_b_* [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

set band_bottom [expr {[[$block getCoreArea] yMin] + round(0.5 * $dbu)}]
foreach group {0 1 2 3} {
  set low [macro_box "u_bank_group_$group\\.u_ram_lo"]
  set high [macro_box "u_bank_group_$group\\.u_ram_hi"]
  set middle [expr {([lindex $low 2] + [lindex $high 0]) / 2}]
  set bottom [lindex $low 1]
  set step [expr {double([lindex $low 3] - $bottom) / 128}]
  set band_step [expr {double($bottom - round(1.0 * $dbu) - $band_bottom) / 256}]
  set stage [expr {$group == 0 ? "" : "u_front.u_crossbar.u_stage_$group/"}]
  set band_targets {}
  foreach half {lo hi} {
    set targets {}
    for {set bit 0} {$bit < 128} {incr bit} {
      set height [expr {round($bottom + ($bit + 0.5) * $step)}]
      set band_height [expr {round($band_bottom + (($half eq "hi" ? 128 : 0) + $bit + 0.5) * $band_step)}]
      set register [find_register "u_front.u_bank_group_$group.u_ram_$half.bypass\\\[$bit\\\]\$_DFF_P_"]
      lappend targets $register $height
      foreach select [loads_of $register] {
        if {[lsearch -exact $targets $select] >= 0 || [lsearch -exact $band_targets $select] >= 0} continue
        if {[is_bus_b $select]} {
          lappend band_targets $select $band_height
          continue
        }
        lappend targets $select $height
        foreach gate [loads_of $select $stage] {
          if {$group == 0 && [string first / [$gate getName]] >= 0} continue
          if {[lsearch -exact $targets $gate] >= 0 || [lsearch -exact $band_targets $gate] >= 0} continue
          if {[is_bus_b $gate]} {
            lappend band_targets $gate $band_height
          } else {
            lappend targets $gate $height
          }
        }
      }
    }
    lappend targets [find_register "u_front.u_bank_group_$group.u_ram_$half.mbist_fail\$_SDFFE_PP0P_"] \
      [expr {round($bottom + 37.0 * $dbu)}]
    if {$half eq "lo"} {
      lappend anchored {*}[anchor_at_heights "cells of group $group's $half read slices" $targets \
        [expr {[lindex $low 2] + $halo + $endcap}] $middle 0]
    } else {
      lappend anchored {*}[anchor_at_heights "cells of group $group's $half read slices" $targets \
        $middle [expr {[lindex $high 0] - $halo - $endcap}] 1]
    }
  }
  lappend anchored {*}[anchor_at_heights "group $group's port B gates" $band_targets \
    [expr {[lindex $low 2] + $halo}] [expr {[lindex $high 0] - $halo}] 0]
}

# port registers east of group 3, each at its bus bit's height, and the merger's group register east of them
set east_left [expr {[lindex [macro_box {u_bank_group_3\.u_ram_hi}] 2] + $halo + $endcap}]
set bottom [lindex [macro_box {u_bank_group_3\.u_ram_hi}] 1]
set step [expr {double([lindex [macro_box {u_bank_group_3\.u_ram_hi}] 3] - $bottom) / 128}]
set band_step [expr {double($bottom - round(1.0 * $dbu) - $band_bottom) / 256}]
set targets {}
foreach port {a b} {
  for {set bit 0} {$bit < 256} {incr bit} {
    if {$port eq "a"} {
      set height [expr {round($bottom + ($bit % 128 + 0.5) * $step)}]
    } else {
      set height [expr {round($band_bottom + ($bit + 0.5) * $band_step)}]
    }
    lappend targets [find_register "u_front.u_crossbar.rd_${port}_data\\\[$bit\\\]\$_DFFE_PP_"] $height
  }
}
lappend anchored {*}[anchor_at_heights "port registers" $targets $east_left [expr {$east_left + round(8.0 * $dbu)}] 0]

set merger {}
foreach inst [$block getInsts] {
  if {[string match u_back.u_merger.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend merger [$inst getName]
  }
}
set merger [lsort -dictionary $merger]
set step [expr {double([lindex [macro_box {u_bank_group_3\.u_ram_hi}] 3] - $bottom) / max(1, [llength $merger])}]
set targets {}
set index 0
foreach name $merger {
  lappend targets [find_register $name] [expr {round($bottom + ($index + 0.5) * $step)}]
  incr index
}
lappend anchored {*}[anchor_at_heights "merger registers" $targets [expr {$east_left + round(8.0 * $dbu)}] \
  [expr {$east_left + round(16.0 * $dbu)}] 0]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# bank-group input logic into the channels
# a cell that drives only one bank group's macro pins or registers is left by the placer along the write bus it
# reads, usually beside the fill unit, and its output then runs the length of the strip, so it is moved into the
# group's channel beside its loads
set channels {}
foreach group {0 1 2 3} {
  set low [macro_box "u_bank_group_$group\\.u_ram_lo"]
  set high [macro_box "u_bank_group_$group\\.u_ram_hi"]
  dict set channels $group [list [expr {[lindex $low 2] + $halo}] [lindex $low 1] [expr {[lindex $high 0] - $halo}] \
    [lindex $low 3]]
}
set pulled 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  set group ""
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      if {![regexp {^u_front\.u_bank_group_(\d)\.} [[$load getInst] getName] -> load_group] ||
          ($group ne "" && $group ne $load_group)} {
        set group none
        break
      }
      set group $load_group
      lappend ys [expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}]
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      set group none
    }
  }
  if {$group eq "" || $group eq "none"} continue
  lassign [dict get $channels $group] left bottom right top
  set y [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], $bottom), $top)}]
  $inst setLocation [expr {($left + $right) / 2}] $y
  incr pulled
}
puts "place: $pulled cells moved into the bank-group channels"

# the anchored registers are legalised with the rest
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# tie cells
# synthesis leaves one tie cell per constant, and the tie-high net of the reset synchronisers and the TAP ran 314 um
# to 29 loads at 369 ps of slew on R17's route, which no buffer repair takes up, so each load gets a tie cell of its
# own beside it
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $port
}

# electrical repair
# the scan enable and the reset reach thousands of pins, and slack read before buffering them means nothing
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/place.odb
