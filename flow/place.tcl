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
# left free, the placer pulls the bank groups' bypass registers and the crossbar's port registers west towards the
# fill unit and spreads the merger along the strip, so the read data of the eastern groups crosses the centre column
# twice; these registers are set in rows at half density, each group's in its own channel, the port registers in
# the band below the centre column and the merger's group register in the band below groups 2 and 3, and held there
# while global placement places the logic around them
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

proc anchor {prefix left bottom right} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.27 * $dbu)}]
  set members [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match "$prefix.*" [$inst getName]] && ![[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]]
  set x [expr {[$core xMin] + (($left - [$core xMin] + $site - 1) / $site) * $site}]
  set y [expr {[$core yMin] + (($bottom - [$core yMin] + $row - 1) / $row) * $row}]
  set anchored {}
  foreach name $members {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $right} {
      set x [expr {[$core xMin] + (($left - [$core xMin] + $site - 1) / $site) * $site}]
      incr y $row
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr x [expr {2 * $width}]
  }
  puts [format "place: %d registers of %s anchored from (%.1f %.1f) to (%.1f %.1f)" [llength $anchored] $prefix \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] \
    [expr {($y + $row) / double($dbu)}]]
  return $anchored
}

set halo [expr {round(1.08 * $dbu)}]
set anchored {}
foreach group {0 1 2 3} {
  set low [macro_box "u_bank_group_$group\\.u_ram_lo"]
  set high [macro_box "u_bank_group_$group\\.u_ram_hi"]
  lappend anchored {*}[anchor u_front.u_bank_group_$group [expr {[lindex $low 2] + $halo}] \
    [expr {[lindex $low 1] - round(6.0 * $dbu)}] [expr {[lindex $high 0] - $halo}]]
}
set centre [macro_box {u_target_ram_}]
lappend anchored {*}[anchor u_front.u_crossbar [expr {[lindex $centre 0] + $halo}] \
  [expr {[[$block getCoreArea] yMin] + round(1.0 * $dbu)}] [expr {[lindex $centre 2] - $halo}]]
set east [macro_box {u_bank_group_[23]\.}]
lappend anchored {*}[anchor u_back.u_merger [lindex $east 0] [expr {[[$block getCoreArea] yMin] + round(1.0 * $dbu)}] \
  [lindex $east 2]]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# bank-group input logic into the channels
# a cell that drives only one bank group's macro pins or registers, such as the MBIST input select or the bypass
# fold, is left by the placer anywhere along the write bus it reads, usually beside the fill unit, and its output then
# runs the length of the strip beside the bus, so each such cell is moved into its group's channel beside its loads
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

# electrical repair
# the scan enable and the reset reach thousands of pins, and slack read before buffering them means nothing
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/place.odb
