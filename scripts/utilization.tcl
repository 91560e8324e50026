set start_target 53.0
set start_tolerance 1.0
set aspect_target 3.0
set aspect_tolerance 0.01

set source build/flow/stitch.odb
if {[info exists ::env(CHECK_DB)]} {
  set source $::env(CHECK_DB)
}
set netlist build/flow/synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
  set netlist $::env(SYNTH_NETLIST)
}
foreach file [list $source $netlist] {
  if {![file exists $file]} {
    error "utilization: $file is missing"
  }
}
read_db $source

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set failures 0

proc result {ok item detail} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

# outline
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
result [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] outline \
  [format "die %.3f x %.3f um, %.4f:1 (3:1 within 1%%), core %.1f um2" $width $height $aspect $core_area]

# starting figure
# the synthesized cells and the macros over this core, which is what the outline was sized from
set synth_area 0.0
set synth_cells 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master_name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    close $channel
    error "utilization: $netlist instantiates $master_name, which the database does not know"
  }
  set synth_area [expr {$synth_area + [$master getArea] / 1e6}]
  incr synth_cells
}
close $channel
if {!$synth_cells} {
  error "utilization: no cell instance read from $netlist"
}
set start [expr {100.0 * $synth_area / $core_area}]
result [expr {abs($start - $start_target) <= $start_tolerance}] starting \
  [format "%d synthesized cells and macros, %.1f um2, %.2f%% of the core (53 within 1 point)" \
    $synth_cells $synth_area $start]

# placed figure
# cells, taps and macros, without the fillers and decaps that only take up what is left over
set placed {cells 0.0 taps 0.0 macros 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set group macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set group taps
  } else {
    set group cells
  }
  dict set placed $group [expr {[dict get $placed $group] + [$master getArea] / 1e6}]
}
result [expr {!$unplaced}] placement [expr {$unplaced ? "$unplaced instances are not placed" : "every instance placed"}]
set used [tcl::mathop::+ {*}[dict values $placed]]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "     %-12s cells %.1f um2, taps %.1f um2, macros %.1f um2" "" \
  [dict get $placed cells] [dict get $placed taps] [dict get $placed macros]]
puts [format "     %-12s %.2f%% of the core, %+.2f points from the starting figure" placed $utilization \
  [expr {$utilization - $start}]]

if {$failures} {
  puts "FAIL utilization: $failures of the checks above failed on $source"
  exit 1
}
puts [format "PASS utilization: %.2f%% placed, %.2f%% at the start, outline %.4f:1" $utilization $start $aspect]
