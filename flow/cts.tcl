set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# slow and fast corners
# the fakeram views are typical only, so one file serves both corners
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $build/stitch.odb
source $platform/setRC.tcl

# clocks for the tree builder
# the port budgets are set once the tree is built, from its mean arrival
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# clock wires
# the tree runs on M5 and above, whose resistance is well under half of the platform's clock estimate
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# the builder would give the macros an early tree of their own, so their pins join the register leaves afterwards
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins $pin
  $pin disconnect
}

# root buffer in the centre channel
# the root goes below the clk pin at mid height, equally far from both ends of the strip. The legaliser sets it on a
# free site nearby, because the centre of the strip lies on a tag macro
set core [$block getCoreArea]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [$clock_net getName] -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clock_root
set root [[lindex [$clock_net getITerms] 0] getInst]
puts "cts: root [$root getName] at [$root getLocation]"

# clock gates
# each gate drives a whole fetch-queue entry, and the x1 gate gives a slow edge at the top of its subtree, so every
# gate becomes its x4 twin
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# tree
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# leaves by region
# the sink clustering does not see the macros, so a leaf can hold sinks on both sides of a macro column and its routed
# wire then goes around the column. Each leaf is split into regions joined by L-shaped paths clear of every macro and
# into parts of at most 60 um, each part with its own copy of the leaf buffer
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocked {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x1 == $x2} {
      if {$x1 > $left && $x1 < $right && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
        return 1
      }
    } elseif {$y1 > $bottom && $y1 < $top && min($x1, $x2) < $right && max($x1, $x2) > $left} {
      return 1
    }
  }
  return 0
}

proc open_path {x1 y1 x2 y2 boxes} {
  expr {(![blocked $x1 $y1 $x2 $y1 $boxes] && ![blocked $x2 $y1 $x2 $y2 $boxes]) ||
        (![blocked $x1 $y1 $x1 $y2 $boxes] && ![blocked $x1 $y2 $x2 $y2 $boxes])}
}

proc regions {sinks boxes} {
  set regions {}
  while {[llength $sinks]} {
    set region [list [lindex $sinks 0]]
    set sinks [lrange $sinks 1 end]
    for {set i 0} {$i < [llength $region]} {incr i} {
      lassign [lindex $region $i] - x y
      set rest {}
      foreach sink $sinks {
        if {[open_path $x $y [lindex $sink 1] [lindex $sink 2] $boxes]} {
          lappend region $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
    }
    lappend regions $region
  }
  return $regions
}

proc split_sinks {sinks span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $span] [split_sinks [lrange $sorted $cut end] $span]]
}

# a buffer goes to the mean place of its sinks, or onto the nearest sink when that place is on a macro
proc buffer_site {sinks boxes} {
  set x [expr {round([::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set nearest [lindex [lsort -integer -index 0 [lmap sink $sinks {
        list [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}] [lindex $sink 1] [lindex $sink 2]
      }]] 0]
      return [lrange $nearest 1 2]
    }
  }
  return [list $x $y]
}

proc register_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[string match *DFF* $master] || [string match SDF* $master] || [string match DLL* $master]}
}

# the tree builder's dummy loads drive nothing and stay on the leaf buffer's own net
proc dummy_load {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc move_buffer {inst x y} {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![dummy_load $iterm]} continue
    lassign [[$iterm getInst] getLocation] dummy_x dummy_y
    [$iterm getInst] setLocation [expr {$dummy_x + $x - $old_x}] [expr {$dummy_y + $y - $old_y}]
  }
}

proc sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaf_span [expr {60 * $dbu}]
set split_leaves 0
set leaf_copies 0
set moved_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tree_buffer} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dummy_load $iterm]} continue
    if {![register_pin $iterm]} {
      set sinks {}
      break
    }
    lappend sinks [sink_place $iterm]
  }
  if {[llength $sinks] < 2} continue
  set parts {}
  foreach region [regions $sinks $macro_boxes] {
    lappend parts {*}[split_sinks $region $leaf_span]
  }
  set leaf_buffer [$driver getInst]
  if {[llength $parts] < 2} {
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    lassign [buffer_site [lindex $parts 0] $macro_boxes] x y
    if {![open_path $buffer_x $buffer_y $x $y $macro_boxes]} {
      move_buffer $leaf_buffer $x $y
      incr moved_leaves
    }
    continue
  }
  incr split_leaves
  set input [[$leaf_buffer findITerm A] getNet]
  set part_index 0
  foreach part $parts {
    lassign [buffer_site $part $macro_boxes] x y
    if {$part_index == 0} {
      move_buffer $leaf_buffer $x $y
    } else {
      set name "[$leaf_buffer getName]_part$part_index"
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set part_net [odb::dbNet_create $block "[$net getName]_part$part_index"]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr leaf_copies
    }
    incr part_index
  }
}
puts "cts: $split_leaves leaves split by region or span, $leaf_copies leaf buffers added,\
  $moved_leaves moved into their region"

# macro clock pins on the register tree
# each macro gets its own copy of the nearest leaf buffer that drives ungated registers, because a macro clock pin
# loads 25 fF and slowed the edge at every register of a shared leaf
set leaves {}
set queue [list [$clock_net getName]]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [$output getName]
      }
    } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
foreach pin $macro_pins {
  set box [$pin getBBox]
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set length [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$length < $distance} {
      set distance $length
      set best $net
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set macro [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[string map {. _} $macro]"]
  $buffer setLocation [expr {[$box xMin] - round(3.0 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "clknet_macro_[string map {. _} $macro]"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts [format "cts: %s clk from its own copy of %s, %.1f um away" $macro [$leaf_buffer getName] \
    [expr {$distance / double($dbu)}]]
}

# trunk buffers near their loads
# the builder sets its level buffers in the macro channels, up to 100 um from the leaves they drive, and such a net
# reached 859 ps of slew once routed. The reach of 50 um is about 25 ps of tree wire at the slow corner, the port target
set trunk_reach [expr {50 * $dbu}]

proc output_net {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  $output getNet
}

proc buffer_loads {inst} {
  set found {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isOutputSignal] || [dummy_load $iterm]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# the nearest point off the macros, or the point itself
proc free_point {x y boxes core margin} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set best [list $x $y]
    set shortest inf
    foreach point [list [list [expr {$left - $margin}] $y] [list [expr {$right + $margin}] $y] \
                        [list $x [expr {$bottom - $margin}]] [list $x [expr {$top + $margin}]]] {
      lassign $point point_x point_y
      if {$point_x < [$core xMin] || $point_x > [$core xMax] - $margin ||
          $point_y < [$core yMin] || $point_y > [$core yMax] - $margin} continue
      set inside 0
      foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$point_x > $other_left - $margin && $point_x < $other_right && $point_y > $other_bottom - $margin &&
            $point_y < $other_top} {
          set inside 1
        }
      }
      set length [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {!$inside && $length < $shortest} {
        set shortest $length
        set best $point
      }
    }
    return $best
  }
  list $x $y
}

# two halves of a set of buffers, cut across the middle of their longer side
proc halves {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  set low {}
  set high {}
  foreach inst $insts {
    if {[lindex [$inst getLocation] $axis] <= $middle} {
      lappend low $inst
    } else {
      lappend high $inst
    }
  }
  list $low $high
}

proc length {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set register_root [$block findNet "[[[$root findITerm Y] getNet] getName]_regs"]
set tree_tops [list [[$register_root getFirstOutput] getInst]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend tree_tops $inst
  }
}
set moved_trunks 0
set moved_loads 0
set split_nets 0
set far_loads 0
foreach top $tree_tops {
  set nodes {}
  set parent {}
  set level [dict create $top 0]
  set queue [list $top]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach load [buffer_loads $inst] {
      dict set parent $load $inst
      dict set level $load [expr {[dict get $level $inst] + 1}]
      lappend nodes $load
      lappend queue $load
    }
  }

  for {set round 0} {$round < 3} {incr round} {
    # centres, from the leaves up
    set anchor {}
    set target {}
    set children {}
    foreach inst [lreverse $nodes] {
      set loads [buffer_loads $inst]
      dict set children $inst $loads
      if {![llength $loads]} {
        dict set anchor $inst [$inst getLocation]
      } elseif {[llength $loads] == 1} {
        dict set anchor $inst [dict get $anchor [lindex $loads 0]]
      } else {
        set xs [lmap load $loads {lindex [dict get $anchor $load] 0}]
        set ys [lmap load $loads {lindex [dict get $anchor $load] 1}]
        set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        dict set anchor $inst $centre
        dict set target $inst $centre
      }
    }

    # chains, from the top down
    foreach inst $nodes {
      set loads [dict get $children $inst]
      if {[llength $loads] != 1} continue
      set driver [dict get $parent $inst]
      set from [expr {[dict exists $target $driver] ? [dict get $target $driver] : [$driver getLocation]}]
      set to [dict get $anchor [lindex $loads 0]]
      dict set target $inst [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] \
                                  [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    }
    if {$round == 2} break

    # far loads to a nearer driver of their level
    set changed 0
    foreach inst $nodes {
      if {[llength [dict get $children $inst]] == 1} continue
      set driver [dict get $parent $inst]
      if {![dict exists $target $driver]} continue
      set place [dict get $anchor $inst]
      if {[length [dict get $target $driver] $place] <= $trunk_reach} continue
      set best ""
      set shortest $trunk_reach
      dict for {other point} $target {
        if {$other eq $driver || [dict get $level $other] != [dict get $level $driver]} continue
        if {[llength [dict get $children $other]] < 2 || [length $point $place] > $shortest} continue
        set shortest [length $point $place]
        set best $other
      }
      if {$best eq "" || [llength [dict get $children $driver]] < 2} continue
      set input [$inst findITerm A]
      $input disconnect
      $input connect [output_net $best]
      dict set parent $inst $best
      dict set children $driver [lsearch -all -inline -not -exact [dict get $children $driver] $inst]
      dict set children $best [concat [dict get $children $best] [list $inst]]
      incr moved_loads
      incr changed
    }
    if {!$changed} {
      break
    }
  }

  dict for {inst point} $target {
    lassign [free_point {*}$point $macro_boxes $core [expr {3 * $dbu}]] x y
    move_buffer $inst $x $y
    incr moved_trunks
  }

  # wide register nets split in two
  # the far half of the loads moves to a copy of their buffer on the same input, so that no level is added
  if {$top eq [lindex $tree_tops 0]} {
    foreach inst $nodes {
      set loads [buffer_loads $inst]
      if {[llength $loads] < 2} continue
      set place [$inst getLocation]
      if {[tcl::mathfunc::max {*}[lmap load $loads {length $place [$load getLocation]}]] <= $trunk_reach} continue
      lassign [halves $loads] near far
      if {![llength $near] || ![llength $far]} continue
      set places {}
      foreach half [list $near $far] {
        set xs [lmap load $half {lindex [$load getLocation] 0}]
        set ys [lmap load $half {lindex [$load getLocation] 1}]
        lappend places [free_point [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] \
                          $macro_boxes $core [expr {3 * $dbu}]]
      }
      move_buffer $inst {*}[lindex $places 0]
      set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$split_nets"]
      $copy setLocation {*}[lindex $places 1]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "clknet_split_$split_nets"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach load $far {
        [$load findITerm A] disconnect
        [$load findITerm A] connect $copy_net
      }
      lappend nodes $copy
      incr split_nets
    }
  }

  foreach inst $nodes {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {[length [[$driver getInst] getLocation] [$inst getLocation]] > $trunk_reach} {
      incr far_loads
    }
  }
}
puts "cts: $moved_trunks trunk buffers set near their loads, $moved_loads loads moved to a nearer driver, $split_nets\
  nets split, $far_loads loads still more than [expr {$trunk_reach / $dbu}] um from their driver"

# registers on inner tree nets
# the tree builder hangs a register that no cluster took on a branch net, whose far end can break the clock-pin slew
# limit, and clocks it one level early. Such a register joins the nearest leaf of its tree when that leaf lies
# nearer than the branch's driver
set joined 0
foreach top $tree_tops {
  set leaves {}
  set inner {}
  set queue [list $top]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set loads [buffer_loads $inst]
    if {[llength $loads]} {
      lappend inner $inst
    } elseif {$inst ne $top} {
      lappend leaves $inst
    }
    lappend queue {*}$loads
  }
  if {![llength $leaves]} continue
  foreach inst $inner {
    set net [output_net $inst]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![register_pin $iterm]} continue
      set place [[$iterm getInst] getLocation]
      set nearest ""
      set shortest [length [$inst getLocation] $place]
      foreach leaf $leaves {
        if {[length [$leaf getLocation] $place] < $shortest} {
          set shortest [length [$leaf getLocation] $place]
          set nearest $leaf
        }
      }
      if {$nearest eq ""} continue
      $iterm disconnect
      $iterm connect [output_net $nearest]
      incr joined
    }
  }
}
puts "cts: $joined registers on inner tree nets joined their nearest leaf"

# port registers on balanced leaves
# a port register must clock within 62.5 ps of the mean arrival, and a leaf at the end of a long, loaded net arrives
# late. Each group of port registers more than 25 ps off the mean at the slow corner moves, in up to four rounds, to
# the inner net within the trunk reach whose arrival brings it nearest the mean
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_|test_mode|clk$|pclk|presetn|apb_|tck|trst_n|jtag_)} [$bterm getName]]} continue
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other isOutputSignal] != $forward} continue
          if {[$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
proc pin_arrival {inst pin side} {
  get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] arrival_${side}_rise
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  pin_arrival [$driver getInst] [[$driver getMTerm] getName] max
}

# tree nets by the top of their own tree, and register clock pins by leaf
proc clock_nets {net} {
  set tops [dict create [$net getName] [$net getName]]
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set top [dict get $tops [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
        dict set tops [$output getName] $top
        lappend queue $output
      } elseif {[string match ICG* $master] && [set output [[$inst findITerm GCLK] getNet]] ne "NULL"} {
        dict set tops [$output getName] [$output getName]
        lappend queue $output
      } elseif {[register_pin $iterm]} {
        dict lappend sinks [$net getName] $iterm
      }
    }
  }
  list $tops $sinks
}

proc mean_arrival {sinks side} {
  set total 0.0
  set count 0
  dict for {leaf pins} $sinks {
    foreach iterm $pins {
      set total [expr {$total + [pin_arrival [$iterm getInst] CLK $side]}]
      incr count
    }
  }
  expr {$total / $count}
}

proc group_arrival {pins} {
  set times [lmap iterm $pins {pin_arrival [$iterm getInst] CLK max}]
  list [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

set port_target 25.0
set port_registers [port_registers $block]
lassign [clock_nets $clock_net] tops sinks
set clock_pins [concat {*}[dict values $sinks]]
set port_pins [lmap iterm $clock_pins {
  if {![dict exists $port_registers [[$iterm getInst] getName]]} continue
  set iterm
}]

# wire delay per unit of length, from the tree's own buffer-to-buffer wires
set wire_delay 0.0
set wire_length 0
dict for {name top} $tops {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set start [net_arrival $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set length [distance [$driver getInst] $x $y]
    if {$length < 10 * $dbu} continue
    set wire_delay [expr {$wire_delay + [pin_arrival [$iterm getInst] A max] - $start}]
    incr wire_length $length
  }
}
set wire_delay [expr {$wire_delay / max($wire_length, 1)}]

# inner nets that a group may move to
set inner {}
dict for {name top} $tops {
  set net [$block findNet $name]
  if {[$net getFirstOutput] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dummy_load $iterm] &&
        [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend inner $top $net
      break
    }
  }
}

# group state
proc new_group {pins late} {
  upvar block block tops tops inner inner macro_boxes macro_boxes trunk_reach trunk_reach port_copies port_copies
  set net [[lindex $pins 0] getNet]
  set leaf_buffer [[$net getFirstOutput] getInst]
  # a group moves its leaf buffer only when it is late and every load of that buffer, because a buffer that also
  # drives buffers takes its whole subtree one level down. Any other group gets a copy, and an early copy can then
  # hang below its own leaf buffer
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dummy_load $iterm]} {
      incr loads
    }
  }
  set whole [expr {$late && [llength $pins] == $loads}]
  set emptied [expr {!$late && [llength $pins] == $loads}]
  lassign [group_arrival $pins] arrival
  set below [expr {$arrival - [pin_arrival $leaf_buffer A max]}]
  set buffer ""
  if {$whole} {
    set tap [$leaf_buffer findITerm A]
    lassign [$leaf_buffer getLocation] x y
  } else {
    lassign [buffer_site [lmap iterm $pins {sink_place $iterm}] $macro_boxes] x y
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_port_$port_copies"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "clknet_port_$port_copies"]
    $port_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $port_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $port_net
    }
    set tap [$buffer findITerm A]
    incr port_copies
  }
  set candidates {}
  set top [dict get $tops [$net getName]]
  foreach other [expr {[dict exists $inner $top] ? [dict get $inner $top] : {}}] {
    if {[distance [[$other getFirstOutput] getInst] $x $y] <= $trunk_reach} {
      lappend candidates $other
    }
  }
  if {!$late && !$whole} {
    lappend candidates $net
  }
  dict create pins $pins tap $tap x $x y $y leaf $net parent [[$leaf_buffer findITerm A] getNet] buffer $buffer \
    emptied $emptied candidates $candidates below $below \
    missed 0.0 start {} best {} done 0
}

set group_state {}
set grouped {}
set port_copies 0
set taps {}
set mean [mean_arrival $sinks max]
puts [format "cts: mean arrival %.1f ps at the slow corner before the port drives are set, %.3f ps of wire per um" \
  $mean [expr {$wire_delay * $dbu}]]
for {set round 0} {$round < 4} {incr round} {
  # new groups from port registers that are off and in no group yet
  set fresh {}
  foreach iterm $port_pins {
    if {[dict exists $grouped $iterm] || ![dict exists $tops [[$iterm getNet] getName]]} continue
    set offset [expr {[pin_arrival [$iterm getInst] CLK max] - $mean}]
    if {abs($offset) > $port_target} {
      dict lappend fresh [list [[$iterm getNet] getName] [expr {$offset > 0}]] $iterm
      dict set grouped $iterm 1
    }
  }
  dict for {key pins} $fresh {
    lassign [group_arrival $pins] arrival low high
    set state [new_group $pins [lindex $key 1]]
    set start [expr {max(abs($low - $mean), abs($high - $mean))}]
    dict set state start $start
    dict set state best [list $start [[dict get $state tap] getNet]]
    dict set group_state [list $round {*}$key] $state
  }

  set moved 0
  dict for {key state} $group_state {
    if {[dict get $state done]} continue
    set best_net ""
    set best_error 1e9
    foreach net [dict get $state candidates] {
      if {[dict exists $taps $net] && [dict get $taps $net] >= 2} continue
      set length [distance [[$net getFirstOutput] getInst] [dict get $state x] [dict get $state y]]
      set guess [expr {[net_arrival $net] + [dict get $state below] + [dict get $state missed] + $wire_delay * $length}]
      # of two nets that fit about as well the nearer wins, because a long tap loads its net and the other leaves on it
      set score [expr {abs($guess - $mean) + $wire_delay * $length / 4}]
      if {$score < $best_error} {
        set best_error $score
        set best_net $net
      }
    }
    if {$best_net eq ""} continue
    set tap [dict get $state tap]
    dict incr taps [$tap getNet] -1
    $tap disconnect
    $tap connect $best_net
    dict incr taps $best_net
    dict set group_state $key candidates [lsearch -all -inline -not -exact [dict get $state candidates] $best_net]
    incr moved
  }
  if {!$moved} break
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_arrival $sinks max]
  dict for {key state} $group_state {
    lassign [group_arrival [dict get $state pins]] arrival low high
    set error [expr {max(abs($low - $mean), abs($high - $mean))}]
    set net [[dict get $state tap] getNet]
    set driver [$net getFirstOutput]
    set guess [expr {[net_arrival $net] + [dict get $state below] +
                     $wire_delay * [distance [$driver getInst] [dict get $state x] [dict get $state y]]}]
    dict set group_state $key missed [expr {$arrival - $guess}]
    if {$error < [lindex [dict get $state best] 0]} {
      dict set group_state $key best [list $error $net]
    }
    dict set group_state $key done [expr {$error <= $port_target}]
  }
}

# a group whose last try was not its best goes back to the best net, and a copy that found no better net than the
# leaf's own gives its registers back. An early copy that emptied its leaf and found another inner net gives them back
# too, and the leaf buffer takes that net, so that no buffer is left without loads
set restored 0
set moved 0
dict for {key state} $group_state {
  lassign [dict get $state best] error net
  set tap [dict get $state tap]
  set buffer [dict get $state buffer]
  set emptied [expr {[dict get $state emptied] && $net ni [list [dict get $state leaf] [dict get $state parent]]}]
  if {$buffer ne "" && ($net eq [dict get $state parent] || $emptied)} {
    foreach iterm [dict get $state pins] {
      $iterm disconnect
      $iterm connect [dict get $state leaf]
    }
    set port_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $port_net
    incr port_copies -1
    incr restored
    if {!$emptied} continue
    set tap [[[[dict get $state leaf] getFirstOutput] getInst] findITerm A]
  }
  if {[$tap getNet] ne $net} {
    $tap disconnect
    $tap connect $net
    incr restored
  }
  if {$error < [dict get $state start]} {
    incr moved
  }
  puts [format "cts: %d port registers of %s from %.1f to %.1f ps off the mean, fed from %s" \
    [llength [dict get $state pins]] [lindex $key 1] [dict get $state start] $error [$net getName]]
}
if {$restored} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: [llength $port_pins] port registers on the clk tree, $moved groups moved, $port_copies leaf buffers added"

# chain order by clock leaf
# a link between leaves that part near the root misses hold by about a tenth of the insertion delay, while one within
# a leaf shares the whole tree, so each run of flops between lockups is reordered leaf by leaf
proc reorder_run {flops tail} {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves]]
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $tail disconnect
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail connect $net

  # a lockup latch follows the clock and the place of the run's new last flop
  set latch [$tail getInst]
  if {[[$latch getMaster] getName] eq "DLLx1_ASAP7_75t_L"} {
    set last [lindex $order end]
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    $latch setLocation {*}[$last getLocation]
  }
  return [list $order [dict size $leaves]]
}

set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set chain_file [open $build/chains.txt]
set header {}
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[string match "chain *" $line]} {
    set title $line
    set cells {}
  } elseif {$line eq "end"} {
    lappend chains [list $title $cells]
  } else {
    lassign $line kind name
    if {$kind ni {flop lockup} || ![dict exists $instances $name]} {
      error "cts: unknown chain cell '$line'"
    }
    lappend cells [list $kind [dict get $instances $name]]
  }
}
close $chain_file
if {[llength $chains] != 16} {
  error "cts: [llength $chains] chains read, 16 expected"
}

set chain_file [open $build/chains_tree.txt w]
puts $chain_file [join $header \n]
set crossings 0
foreach chain $chains {
  lassign $chain title cells
  set index [lindex $title 1]
  set ordered {}
  set run {}
  foreach cell [concat $cells [list [list end [$block findInst scan_out_driver_$index]]]] {
    lassign $cell kind inst
    if {$kind eq "flop"} {
      lappend run $inst
      continue
    }
    set tail [$inst findITerm [expr {$kind eq "lockup" ? "D" : "A"}]]
    lassign [reorder_run $run $tail] order leaf_count
    incr crossings [expr {$leaf_count - 1}]
    foreach flop $order {
      lappend ordered "flop [string map {\\ {}} [$flop getName]]"
    }
    if {$kind eq "lockup"} {
      lappend ordered "lockup [$inst getName]"
    }
    set run {}
  }
  puts $chain_file $title
  puts $chain_file [join $ordered \n]
  puts $chain_file end
}
close $chain_file
puts "cts: chains reordered by clock leaf, $crossings links between leaves"

# the new links between leaves carry no buffers yet
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
puts "cts: root [$root getName] legalised at [$root getLocation]"
estimate_parasitics -placement

# port registers against the mean at both corners
# no derate is read before the port budgets, so the late arrival is the slow corner's and the early one the fast
# corner's
lassign [clock_nets $clock_net] tops sinks
foreach {corner side} {slow max fast min} {
  set mean [mean_arrival $sinks $side]
  set worst 0.0
  set worst_name ""
  set over 0
  dict for {leaf pins} $sinks {
    foreach iterm $pins {
      set name [[$iterm getInst] getName]
      if {![dict exists $port_registers $name]} continue
      set offset [expr {[pin_arrival [$iterm getInst] CLK $side] - $mean}]
      if {abs($offset) > $port_target} {
        incr over
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
  }
  puts [format "cts: port registers at the %s corner, mean %.1f ps, worst %+.1f ps (%s), %d more than %.0f ps off" \
    $corner $mean $worst $worst_name $over $port_target]
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# hold between clk and pclk
# the stage times one mode, and scan shift clocks clk and pclk in phase, where the apb request registers meet the core
# registers with no hold margin, so the functional mode's hold exceptions between them are taken off. Both clocks
# start at zero, so each check is the one that shift makes
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
# a pclk lockup latch launches on the falling edge, which the functional 1250 ps core period meets with a rising edge
# that scan shift never has (both clocks run at the shift period there), so those latches keep no hold check here
set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks clk]
# scan inputs
# the functional mode holds scan_in low and gives it no delay, which leaves shift's hold from scan_in unchecked, so
# the stage takes shift's minimum input delay and a maximum that fits the core period
unset_case_analysis [get_ports scan_in*]
set scan_reference [at_mean_arrival clk]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in*]
set_input_delay {*}$scan_reference -max 500 [get_ports scan_in*]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold repair at both corners
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -setup -setup_margin 20 -repair_tns 100

# hold repair stops with RSZ-0060 once it reaches its buffer cap, so the error is caught and the stage keeps what it
# inserted, for the routed ECO to finish
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 30} message]} {
  puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set report $build/reports/cts.txt
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area >> $report

# buffers left without loads by the reordering
# they are removed only after the stage's repairs, since a repair after the removal stopped on a deleted pin
# (ORD-2018), and the tree's own dummy loads stay
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      lappend idle [$inst getName] [expr {$output eq "NULL" ? "" : [$output getName]}]
    }
  }
  if {![llength $idle]} break
  foreach {inst output} $idle {
    delete_instance $inst
    if {$output ne ""} {
      delete_net $output
    }
    incr removed
  }
}
puts "cts: $removed idle buffers removed"

# tree nets against the trunk reach
foreach {title start} [list "register tree" $register_root "clk trees" $clock_net] {
  set wide 0
  set widest 0
  set widest_net ""
  foreach name [dict keys [lindex [clock_nets $start] 0]] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set farthest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [dummy_load $iterm]} continue
      set farthest [expr {max($farthest, [distance [$driver getInst] {*}[[$iterm getInst] getLocation]])}]
    }
    if {$farthest > $trunk_reach} {
      incr wide
    }
    if {$farthest > $widest} {
      set widest $farthest
      set widest_net $name
    }
  }
  puts [format "cts: %s, %d nets with a load more than %.0f um from their driver, widest %.1f um (%s)" $title $wide \
    [expr {$trunk_reach / double($dbu)}] [expr {$widest / double($dbu)}] $widest_net]
}

write_db $build/cts.odb
