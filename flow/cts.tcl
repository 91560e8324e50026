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
# the tree builder gives the macros a tree of their own that arrives well before the registers, so their pins are
# taken off here and joined to the register tree's leaves afterwards
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins $pin
  $pin disconnect
}

# root buffer in the centre channel
# the clk pin sits on the north edge above the channel between the centre macro columns, so the root goes in that
# channel at mid height, where one short stub feeds it and both ends of the strip are equally far; the centre of the
# strip itself lies on a tag macro, so the root is left for the legaliser to set on a free site nearby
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
# the gates drive whole fetch-queue entries, and the x1 gate from the library adds a slow edge at the top of each gated
# subtree, so every gate is swapped for its x4 twin before the tree is built
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# tree
# every clock gate and its registers get a tree of their own, and the builder balances them by the subtree's delay
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# wide leaves
# the sink clustering leaves a few leaves with sinks on both sides of a macro column (R4: clknet_leaf_13 from x 37 to
# 114 um and 344 ps of clock slew at its far pins), so such a leaf is cut at its widest gap until each part spans at
# most 60 um, and each new part gets a copy of the leaf buffer, fed from the leaf buffer's input at the same level.
# At 40 um the cut took 235 leaves and added 354 buffers (R5), where only a few wide leaves had broken the slew limit
set leaf_span [expr {60 * $dbu}]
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

set split_leaves 0
set leaf_copies 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match {*DFF*} [[[$iterm getInst] getMaster] getName]] &&
        ![string match {SDF*} [[[$iterm getInst] getMaster] getName]] &&
        ![string match {DLL*} [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} continue
  set parts [split_sinks $sinks $leaf_span]
  if {[llength $parts] < 2} continue
  incr split_leaves
  set leaf_buffer [$driver getInst]
  set input [[$leaf_buffer findITerm A] getNet]
  set part_index 0
  foreach part $parts {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / double([llength $part]))}]
    if {$part_index == 0} {
      $leaf_buffer setLocation $x $y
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
puts "cts: $split_leaves wide leaves split, $leaf_copies leaf buffers added"

# macro clock pins on the register tree
# each macro gets a copy of the leaf buffer nearest its clock pin that drives ungated registers, fed from that leaf
# buffer's input and set beside the pin. A macro clock pin loads 25 fF, and on a shared leaf net it slowed the edge at
# every register of that leaf (R7: 57 clock pins over the 60 ps slew limit, all on leaves that carried a macro)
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

# chain order by clock leaf
# a link between two flops on one leaf net shares the whole tree and carries no derate on unshared clock, while one
# between leaves that part near the root misses hold by about a tenth of the insertion delay, so each run of flops
# between lockups is walked leaf by leaf; a chain keeps its flops, lockups and ends, and a leaf's flops keep the order
# of the placement walk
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
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
puts "cts: root [$root getName] legalised at [$root getLocation]"
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# hold between clk and pclk
# the stage times one mode, and scan shift clocks clk and pclk in phase, where the apb request registers meet the core
# registers with no hold margin (R3: -225 ps over 214 endpoints in shift), so the functional mode's hold exceptions
# between them are taken off; both clocks start at zero, so each check is the one that shift makes
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
# a pclk lockup latch launches on the falling edge, which the functional 1250 ps core period meets with a rising edge
# that scan shift never has (both clocks run at the shift period there), so those latches keep no hold check here
set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks clk]
# scan inputs
# the functional mode holds scan_in low and gives it no delay, so the stage saw no hold check on it, and scan shift
# missed hold from scan_in by 53 ps (R4); the stage takes shift's minimum input delay, and a maximum that fits the core
# period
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
# the tree's own dummy loads also drive nothing and stay; a repair after the removal stopped on a deleted pin
# (ORD-2018), so the buffers off the clock nets are removed only here, once the stage's repairs are done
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

# port registers near the mean arrival
# a register on a port path must clock within 62.5 ps of the mean arrival at every corner (R4: 22 of 947 up to
# 92.7 ps late at the slow corner), so each one more than 50 ps off moves to the leaf within 25 um whose registers
# clock closest to the mean, at most three to a leaf so that its slew holds. The moves were made in the routed ECO
# until R6; they are made here, last in the stage, because a pin moved in the database after an estimate of the
# parasitics stops every later repair in the session with EST-0104 (R5), and the routing stage repairs next
set mean [mean_clock_arrival clk slow]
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
set port_registers [port_registers $block]
proc clock_arrival_slow {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
}
set leaf_arrival {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || ![string match *clock_root*_regs* [$net getName]]} continue
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend times [clock_arrival_slow [$iterm getInst]]
  }
  if {[llength $times]} {
    dict set leaf_arrival [$net getName] [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}
set moved 0
set added {}
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set offset [expr {[clock_arrival_slow $inst] - $mean}]
  if {abs($offset) <= 50 || ![dict exists $leaf_arrival [[$clock_pin getNet] getName]]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_offset $offset
  dict for {leaf time} $leaf_arrival {
    set driver [[$block findNet $leaf] getFirstOutput]
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > 25 * [$block getDbUnitsPerMicron]} continue
    if {[dict exists $added $leaf] && [dict get $added $leaf] >= 3} continue
    if {abs($time - $mean) < abs($best_offset)} {
      set best $leaf
      set best_offset [expr {$time - $mean}]
    }
  }
  if {$best eq "" || abs($offset) - abs($best_offset) < 20} continue
  dict incr added $best
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  puts [format "cts: %s from %.1f to about %.1f ps off the mean, on %s" $name $offset $best_offset $best]
  incr moved
}
puts "cts: [dict size $port_registers] port registers, $moved moved to another leaf"

write_db $build/cts.odb
