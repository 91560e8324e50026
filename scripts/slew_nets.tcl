# nets with a pin over the slew limit at SS on a routed database and its extraction: driver, fanout, worst slew, the
# pins' bounding box, the extracted wire capacitance and the guides' length on each metal layer
# DATABASE and SPEF name files in FLOW_BUILD; the table goes to OUT
set route_input $::env(DATABASE)
source flow/route_setup.tcl
read_spef -corner slow $build/$::env(SPEF)
read_spef -corner fast $build/$::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set listing $::env(OUT).violators
report_check_types -max_slew -violators -scene slow > $listing
set file [open $listing]
set lines [split [read $file] \n]
close $file

# worst slew of each net
set worst {}
foreach line $lines {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line - pin limit slew slack]} {
    error "slew_nets: unparsed line: $line"
  }
  set slash [string last / $pin]
  # the database keeps the brackets of a bus bit escaped, the timer prints them plain
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "slew_nets: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set name [$net getName]
  if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slew $pin]
  }
}

set out [open $::env(OUT) w]
puts $out [format "%-44s %-26s %6s %8s %9s %9s %9s  %s" net driver fanout slew bbox_um wire_fF fF_per_um \
  "guide um by layer"]
# the wire length of the database reads as a pointer in Tcl, so the wire's extracted capacitance stands for it; the
# platform's wire model gives 0.173 fF per um
set scene [sta::cmd_scene]
dict for {name entry} $worst {
  lassign $entry slew pin
  set net [$block findNet $name]
  set driver ""
  set xs {}
  set ys {}
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {$driver eq ""} {
      set driver "port [$bterm getName]"
    }
  }
  set bbox [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set wire [[get_nets -quiet $name] wire_capacitance $scene max]
  if {![string is double -strict $wire]} {
    error "slew_nets: no wire capacitance for $name"
  }
  set wire [expr {$wire * 1e15}]
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set long [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $long}]
  }
  set by_layer {}
  foreach layer [lsort [dict keys $layers]] {
    lappend by_layer [format "%s:%.0f" $layer [dict get $layers $layer]]
  }
  puts $out [format "%-44s %-26s %6d %8.1f %9.1f %9.1f %9.3f  %s" $name $driver $loads $slew $bbox $wire \
    [expr {$bbox > 0 ? $wire / $bbox : 0}] [join $by_layer " "]]
}
close $out
puts "slew_nets: [dict size $worst] nets with a pin over the limit at SS, listed in $::env(OUT)"
