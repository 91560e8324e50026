# detailed route of the ECO's placement, in a session of its own (called from flow/eco.tcl)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
set scope $::env(ECO_ROUTE_SCOPE)
read_db $build/$::env(ECO_ROUTE_INPUT)
set_routing_layers -signal M2-M7 -clock M5-M7

# detailed route on the guides
# scope unrouted: the nets that the ECO's sessions left without wires are taken up, and the nets of the pins that
# stopped an earlier attempt (DRT-1231) lose their wires first; scope all: every signal wire is removed first. The
# router runs until it converges, as in the route stage
set output [file rootname $::env(ECO_ROUTE_OUTPUT)]
set block [ord::get_db_block]
if {$scope eq "unrouted" && [info exists ::env(ECO_ROUTE_UNWIRE)] && [file exists $::env(ECO_ROUTE_UNWIRE)]} {
  set file [open $::env(ECO_ROUTE_UNWIRE)]
  foreach pin [split [string trim [read $file]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      # the database keeps the brackets of a bus bit escaped
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on the pin $pin"
    }
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
  close $file
}
# nets named in the markers of the route before, listed by flow/eco.tcl, lose their wires
if {$scope eq "unrouted" && [info exists ::env(ECO_ROUTE_NETS)] && [file exists $::env(ECO_ROUTE_NETS)]} {
  set file [open $::env(ECO_ROUTE_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name, which a marker names"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $file
}
# keep-outs beside the instances that markers of the route before met, for this route alone: on the marker's
# layer, a strip 0.2 um wide outside the instance's edge nearest the marker, 5 um along it to each side, so that the
# route keeps its wires and via enclosures off that stretch of the edge. They are removed before the database is
# written
set keepouts {}
if {$scope eq "unrouted" && [info exists ::env(ECO_ROUTE_KEEPOUT)] && [file exists $::env(ECO_ROUTE_KEEPOUT)]} {
  set units [$block getDbUnitsPerMicron]
  set width [expr {round(0.2 * $units)}]
  set reach [expr {round(5.0 * $units)}]
  set file [open $::env(ECO_ROUTE_KEEPOUT)]
  foreach box [split [string trim [read $file]] \n] {
    lassign $box name x1 y1 x2 y2 instance
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "eco: no layer $name for a keep-out"
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "eco: no instance $instance for a keep-out"
    }
    set outline [$inst getBBox]
    lassign [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] left bottom right top
    set x [expr {round(($x1 + $x2) / 2.0 * $units)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $units)}]
    set sides [list [list [expr {abs($x - $left)}] west] [list [expr {abs($x - $right)}] east] \
                 [list [expr {abs($y - $bottom)}] south] [list [expr {abs($y - $top)}] north]]
    set side [lindex [lsort -integer -index 0 $sides] 0 1]
    switch $side {
      west {set edges [list [expr {$left - $width}] [expr {$y - $reach}] $left [expr {$y + $reach}]]}
      east {set edges [list $right [expr {$y - $reach}] [expr {$right + $width}] [expr {$y + $reach}]]}
      south {set edges [list [expr {$x - $reach}] [expr {$bottom - $width}] [expr {$x + $reach}] $bottom]}
      north {set edges [list [expr {$x - $reach}] $top [expr {$x + $reach}] [expr {$top + $width}]]}
    }
    lappend keepouts [odb::dbObstruction_create $block $layer {*}$edges]
    puts "eco: keep-out on $name beside the $side edge of $instance at $edges"
  }
  close $file
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } elseif {$scope eq "all"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: route of scope $scope, $unrouted signal nets to route"
detailed_route -output_drc $build/reports/${output}_drc.rpt -output_maze $build/reports/${output}_maze.log \
  -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $build/reports/${output}_antennas.txt
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
write_db $build/$::env(ECO_ROUTE_OUTPUT)
