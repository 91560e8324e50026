set database build/flow/place.odb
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
  if {[[$macro getBBox] yMax] < [$core yMax] - round(0.05 * $dbu)} {
    set column_top [[$macro getBBox] yMax]
    set stacked 0
    foreach other $macros {
      if {[[$other getBBox] yMin] == $column_top && [[$other getBBox] xMin] == [[$macro getBBox] xMin]} {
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
# before stitching only the scan flops are counted; after it every chain is traced from its scan_in pin
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {!$stitched} {
  result [expr {[llength $scan_flops] > 0}] scan "[llength $scan_flops] scan flops, chains not stitched yet"
} else {
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set next "NULL"
      set hop "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          incr length
          set next [[$inst findITerm QN] getNet]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          set hop [[$inst findITerm Q] getNet]
        } elseif {[string match BUF* $master] && $pin eq "A"} {
          set hop [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq "NULL"} {
        set next $hop
      }
      set net $next
    }
    lappend lengths $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set total [tcl::mathop::+ {*}$lengths]
  result [expr {$total == [llength $scan_flops] && $spread <= 10}] scan \
    "16 chains of $lengths, spread $spread (10 at most), $total of [llength $scan_flops] scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
