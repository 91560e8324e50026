source flow/setup.tcl
read_db $build/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# fanout through buffers, inverters and clock gates, as leaf pins with their inversion
proc leaf_pins {net} {
  set leaves {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set next "NULL"
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next [[$inst findITerm Y] getNet]
        set flip 0
      } elseif {[string match INV* $master] || [string match CKINV* $master]} {
        set next [[$inst findITerm Y] getNet]
        set flip 1
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        set flip 0
      }
      if {$next ne "NULL"} {
        lappend queue $next [expr {$inverted ^ $flip}]
      } else {
        lappend leaves $iterm $inverted
      }
    }
  }
  return $leaves
}

# scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain {}
foreach clock {clk pclk} {
  foreach {iterm inverted} [leaf_pins [[$block findBTerm $clock] getNet]] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set domain [[$iterm getInst] getName] $clock
    }
  }
}
set problems {}
foreach flop $flops {
  set name [$flop getName]
  if {![dict exists $domain $name]} {
    lappend problems "$name is clocked by neither clk nor pclk"
  }
  if {[string match *sync_stage1* $name]} {
    lappend problems "$name is a synchronizer first stage"
  }
}

# scan enable reaches every SE pin without inversion
set enabled {}
foreach {iterm inverted} [leaf_pins [[$block findBTerm scan_en] getNet]] {
  if {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
    dict set enabled [[$iterm getInst] getName] 1
  }
}
foreach flop $flops {
  if {![dict exists $enabled [$flop getName]]} {
    lappend problems "[$flop getName] SE is not driven by scan_en"
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "stitch: $problem"
  }
  error "stitch: [llength $problems] scan flops cannot be stitched"
}

# regions and order
# the strip is cut by x into sixteen regions of equal flop count, and each region is walked in bands of y as high as
# the mean flop spacing, alternating east and west
# the scan ports are timed against clk, so the pclk flops of a region go as one block into the middle of its clk
# walk, which costs two lockup latches but keeps both ends of every chain on clk
set placed {}
foreach flop $flops {
  set box [$flop getBBox]
  lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [lsort -integer -index 1 $placed]
set total [llength $placed]
set core [$block getCoreArea]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set region [lrange $placed $first $last]
  set width [expr {[lindex $region end 1] - [lindex $region 0 1] + 1}]
  set band [expr {max(1, round(sqrt(double($width) * [$core dy] / [llength $region])))}]
  set walks {}
  foreach clock {clk pclk} {
    set walk {}
    foreach entry $region {
      lassign $entry flop x y
      if {[dict get $domain [$flop getName]] ne $clock} continue
      set row [expr {($y - [$core yMin]) / $band}]
      lappend walk [list $flop [expr {$row % 2 ? -$x : $x}] $row]
    }
    dict set walks $clock [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $walk]] {lindex $entry 0}]
  }
  set core_walk [dict get $walks clk]
  set middle [expr {[llength $core_walk] / 2}]
  lappend chains [concat [lrange $core_walk 0 [expr {$middle - 1}]] [dict get $walks pclk] [lrange $core_walk $middle end]]
}

# scan_out ties
# scan_out is tied low in the RTL, so the buffers and tie behind every port are removed, keeping a tie cell that
# still drives other logic
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[llength [$port_net getITerms]] > 1} {
    error "stitch: scan_out\[$chain\] also drives logic inside the block"
  }
  set net $port_net
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      error "stitch: scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie"
    }
    set input "NULL"
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]]} break
    set net $input
  }
}

# stitching
# a lockup latch shares the clock net of the flop before it and is transparent while that clock is low, so the bit
# it passes on changes half a cycle late and a late edge of the next clock still samples the old one
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous "NULL"
  set cells {}
  set latches 0
  foreach flop [lindex $chains $chain] {
    if {$previous ne "NULL" && [dict get $domain [$previous getName]] ne [dict get $domain [$flop getName]]} {
      set name scan_lockup_${chain}_$latches
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lappend cells "lockup $name"
      incr latches
    }
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_[llength $cells]]
      [$flop findITerm QN] connect $net
    }
    lappend cells "flop [string map {\\ {}} [$flop getName]]"
    set previous $flop
  }

  # port driver, placed at the core edge beside the pin
  # scan_out is gated by scan_en, so it stays low outside shift and the at-speed modes have no scan output to time
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [odb::dbInst_create $block $gate_master scan_out_driver_$chain]
  [$driver findITerm A] connect $net
  [$driver findITerm B] connect $scan_enable
  [$driver findITerm Y] connect [$scan_out getNet]
  set pin [$scan_out getBBox]
  set x [expr {[$core xMax] - [$gate_master getWidth]}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  set length [llength [lindex $chains $chain]]
  lappend records [list $chain $length $latches $cells]
}

# legal placement and electrical repair
# the scan ports are all on the east edge, so the first and last link of a western chain spans most of the strip and
# needs buffers
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# port buffers
# every data port gets a buffer of its own beside its pin, so that the block's port timing and load do not depend on
# the logic behind it; this runs after stitching, since the scan ports only have loads and drivers from here on
# scan_in is held low by case analysis in func, which buffer_ports would skip
unset_case_analysis [get_ports scan_in*]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# chain definitions
set chain_file [open $build/chains.txt w]
puts $chain_file "# chain INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS PARITY, then its cells from scan_in to scan_out as \"flop NAME\" or \"lockup NAME\" with netlist instance names, then \"end\"; SDFH drives only QN, so every flop inverts and PARITY odd means scan_out gives the inverse of the bit shifted in"
set lengths {}
set lockups 0
foreach record $records {
  lassign $record chain length latches cells
  set parity [expr {$length % 2 ? "odd" : "even"}]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $latches $parity"
  foreach cell $cells {
    puts $chain_file $cell
  }
  puts $chain_file "end"
  lappend lengths $length
  incr lockups $latches
}
close $chain_file

puts "stitch: [llength $flops] scan flops in $chain_count chains, lengths $lengths"
puts "stitch: spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}], $lockups lockup latches"

write_db $build/stitch.odb
