source flow/setup.tcl
set database $build/stitch.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set mode $::env(FLOW_MODE)
set sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

set block [ord::get_db_block]
set failures 0

proc result {ok item detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc first {items} {
  return [expr {[llength $items] > 3 ? "[lrange $items 0 2] ..." : $items}]
}

# object queries
# every query that the SDC itself makes is counted when it matches nothing, with -quiet too; queries made inside the
# procs that the SDC calls are theirs to judge
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::${command}_unchecked
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sta::COMMAND_unchecked {*}$args]
    if {![llength $found] && [info level] == 1} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}

sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set not_found [lmap line [split $sdc_log \n] {expr {[string match "*not found*" $line] ? $line : [continue]}}]
result [expr {!$read_error}] sdc [expr {$read_error ? "$sdc stopped: $message" : "$sdc read in mode $mode"}]
result [expr {![llength $empty_queries] && ![llength $not_found]}] queries \
  [expr {[llength $empty_queries] || [llength $not_found] ? \
    "[llength $empty_queries] queries matched nothing ([first $empty_queries]), [llength $not_found] not-found warnings" : \
    "every object query matched"}]

# setup check
# OpenSTA drops a clock gate's CLK to GCLK arc when SE is held at 1, which leaves every register behind a gate
# unclocked here, so test_mode is freed for this check in the test modes; sign-off times those registers
if {$mode in {shift capture}} {
  unset_case_analysis [get_ports test_mode]
  set_input_delay 0 -clock clk [get_ports test_mode]
}

# the report lists each kind of fault under a warning line, one object a line below it
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
set listed {}
set kind ""
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    dict set listed $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    dict lappend listed $kind $name
  }
}

# asynchronous resets carry bounded max delays instead of input delays
set resets {rst_n presetn trst_n}

# outside shift scan_en is held low and the scan ports have no budget, so a chain's first scan input and its scan_out
# port carry nothing to time
set idle_scan {}
if {$mode ne "shift"} {
  foreach port [get_ports {scan_in* scan_out*}] {
    lappend idle_scan [get_full_name $port]
  }
  # the first scan inputs are found from each scan_in port through any repair buffers
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match "scan_in*" [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend idle_scan [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

set missing {}
set endpoints {}
set other {}
dict for {kind names} $listed {
  if {[string match "*missing set_input_delay*" $kind]} {
    lappend missing {*}[lmap name $names {expr {$name in $resets || $name in $idle_scan ? [continue] : $name}}]
  } elseif {[string match "*missing set_output_delay*" $kind]} {
    set names [lmap name $names {expr {$name in $idle_scan ? [continue] : $name}}]
    if {[llength $names]} {
      lappend other "[llength $names] $kind"
    }
  } elseif {[string match "*unconstrained endpoint*" $kind]} {
    lappend endpoints {*}[lmap name $names {expr {[string map {\\ ""} $name] in $idle_scan ? [continue] : $name}}]
  } else {
    lappend other "[llength $names] $kind"
  }
}
result [expr {![llength $endpoints]}] endpoints \
  [expr {[llength $endpoints] ? "[llength $endpoints] unconstrained, first [first $endpoints]" : "every endpoint constrained"}]
result [expr {![llength $missing]}] input-delay \
  [expr {[llength $missing] ? "[llength $missing] inputs without an input delay: [first $missing]" : "every input but the resets has an input delay"}]
result [expr {![llength $other]}] setup [expr {[llength $other] ? [join $other ", "] : "check_setup has nothing else"}]

# macros placed and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "[$macro getName] [$macro getPlacementStatus]"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
            [$box yMax] > [$core yMax]} {
    lappend illegal "[$macro getName] outside the core"
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach other_macro $macros {
    if {[$other_macro getName] <= [$macro getName]} continue
    set other_box [$other_macro getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other_macro getName]"
    }
  }
}
result [expr {[llength $macros] && ![llength $illegal]}] macros \
  [expr {[llength $illegal] ? "[llength $illegal] faults: [first $illegal]" : "[llength $macros] placed in the core, none overlapping"}]

# supply pins
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $unpowered]}] supplies \
  [expr {[llength $unpowered] ? "[llength $unpowered] supply pins off their net: [first $unpowered]" : "every VDD and VSS pin on its supply net"}]

if {$failures} {
  puts "check_constraints: $mode, $failures failed"
  exit 1
}
puts "check_constraints: $mode passed"
