set database $::env(FLOW_BUILD)/stitch.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok item detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

# outline and utilization
# 53% at synthesis, and scan flops and electrical repair may add up to nine points before the tree is built
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 3.0) < 0.03}] outline [format "die %.2f x %.2f um, %.3f:1" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
result [expr {$utilization >= 0.50 && $utilization <= 0.62}] utilization \
  [format "%.1f%% of the core (50 to 62)" [expr {100.0 * $utilization}]]

# macros: orientation, north edge, keep-outs
set halo [expr {round(1.08 * $dbu) - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
set southern {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
  # a stacked macro may sit up to 0.5 um below the one above it
  if {[[$macro getBBox] yMax] < [$core yMax] - round(0.05 * $dbu)} {
    set column_top [[$macro getBBox] yMax]
    set stacked 0
    foreach other $macros {
      set gap [expr {[[$other getBBox] yMin] - $column_top}]
      if {$gap >= 0 && $gap <= round(0.5 * $dbu) && [[$other getBBox] xMin] == [[$macro getBBox] xMin]} {
        set stacked 1
      }
    }
    if {!$stacked} {
      lappend southern [$macro getName]
    }
  }
}
result [expr {[llength $macros] == 14}] macros "[llength $macros] placed (14 planned)"
result [expr {![llength $turned]}] orientation [expr {[llength $turned] ? $turned : "no macro turned by 90 degrees"}]
result [expr {![llength $southern]}] north [expr {[llength $southern] ? "off the north edge: $southern" : "every macro column reaches the north edge"}]

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
result [expr {![llength $intruders]}] keep-out [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo, first [lindex $intruders 0]" : "no cell within 1.08 um of a macro"}]

# pins: side by interface and layer
set sides {
  {redir_* upd_* clk rst_n} north
  dec_* south
  refill_* west
  {apb_* pclk presetn jtag_* tck trst_n test_mode scan_*} east
}
set misplaced {}
set layers_used {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict incr layers_used $layer
      if {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      if {$side ne $wanted} {
        lappend misplaced "$name on the $side edge, not $wanted"
      }
    }
  }
}
result [expr {![llength $misplaced]}] pins [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "every interface on its edge"}]
set high [lmap layer [dict keys $layers_used] {expr {$layer in {M4 M5 M6 M7} ? [continue] : $layer}}]
result [expr {![llength $high]}] pin-layers [expr {[llength $high] ? "signal pins on $high" : "signal pins on [lsort [dict keys $layers_used]]"}]

# routing layers
set top_layer [$block getMaxRoutingLayer]
set top_name [expr {$top_layer > 0 ? [[$tech findRoutingLayer $top_layer] getName] : "unset"}]
result [expr {$top_name eq "M7"}] top-layer "signal routing up to $top_name (M7)"

# scan chains
# every chain is traced from its scan_in pin through buffers to the next SI or lockup latch, and every scan flop
# is given the clock port that its clock pin traces back to
proc leaves {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found port $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[string match scan_out_driver_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
      } else {
        lappend found pin $iterm
        continue
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set domain {}
foreach clock {clk pclk} {
  foreach {kind leaf} [leaves [[$block findBTerm $clock] getNet]] {
    if {$kind eq "pin" && [[$leaf getMTerm] getName] eq "CLK"} {
      dict set domain [[$leaf getInst] getName] $clock
    }
  }
}

set lengths {}
set on_chain {}
set broken {}
set crossings 0
set lockups 0
set unlocked {}
set first_stages {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  set previous_clock none
  set latch ""
  while {1} {
    set next {}
    if {$net ne "NULL"} {
      foreach {kind leaf} [leaves $net] {
        if {$kind eq "port"} {
          if {[string match scan_out* [$leaf getName]]} {
            lappend next port $leaf
          }
          continue
        }
        set master [[[$leaf getInst] getMaster] getName]
        set pin [[$leaf getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
          lappend next pin $leaf
        }
      }
    }
    if {[llength $next] != 2} {
      lappend broken "chain $chain has [expr {[llength $next] / 2}] successors after $length flops"
      break
    }
    lassign $next kind leaf
    if {$kind eq "port"} {
      if {[$leaf getName] ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on [$leaf getName]"
      }
      if {[string match *sync_stage1* $previous]} {
        lappend first_stages $previous
      }
      break
    }
    set inst [$leaf getInst]
    set name [$inst getName]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latch $name
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $on_chain $name]} {
      lappend broken "chain $chain meets $name a second time"
      break
    }
    dict set on_chain $name $chain
    incr length
    if {[string match *sync_stage1* $name]} {
      lappend first_stages $name
    }
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    set latch_clock [expr {[dict exists $domain $latch] ? [dict get $domain $latch] : "none"}]
    if {$previous ne "" && $clock ne $previous_clock} {
      incr crossings
      if {$latch ne "" && $latch_clock eq $previous_clock} {
        incr lockups
      } else {
        lappend unlocked "$previous to $name"
      }
    } elseif {$latch ne ""} {
      lappend broken "chain $chain has $latch between two flops of one clock"
    }
    set previous $name
    set previous_clock $clock
    set latch ""
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set total [tcl::mathop::+ {*}$lengths]
set unclocked [llength [lmap flop $scan_flops {expr {[dict exists $domain [$flop getName]] ? [continue] : 1}}]]
result [expr {$total == [llength $scan_flops] && $total > 0 && $spread <= 10}] scan \
  "16 chains of $lengths, spread $spread (10 at most), $total of [llength $scan_flops] scan flops"
result [expr {![llength $broken]}] chain-ports \
  [expr {[llength $broken] ? "[llength $broken] faults, first [lindex $broken 0]" : "chain i runs from scan_in\[i\] to scan_out\[i\]"}]
result [expr {![llength $unlocked] && !$unclocked}] lockups \
  [expr {[llength $unlocked] || $unclocked ? "[llength $unlocked] crossings without a lockup latch, $unclocked flops on neither clock" : "$lockups lockup latches at $crossings clk and pclk crossings"}]
result [expr {![llength $first_stages]}] first-stages \
  [expr {[llength $first_stages] ? "synchronizer first stages on a chain: $first_stages" : "no synchronizer first stage on a chain"}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
