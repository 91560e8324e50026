# whether a global route fits: the number of congested regions that the global router's congestion report lists
# the router writes one "violation type:" entry for each region over capacity; a report that exists and lists none,
# or no report at all, means the route fits. A report that cannot be read stops the stage
proc congested_regions {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all {violation type:} $text]
}

# the congested regions that the detailed router is not left to take up: those over capacity by more than one track,
# or every region if there are more than two. The router's report lists its two-dimensional regions, which the
# layer assignment can still resolve: R20's last global route listed two regions over by one track (capacity 25
# and 8), and the router's final report read no overflow on any layer and gave no congestion warning. A region
# without an overflow figure stops the stage
proc regions_beyond_reach {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  set regions [regexp -all {violation type:} $text]
  set figures [regexp -all -inline {overflow:([0-9]+)} $text]
  if {[llength $figures] != 2 * $regions} {
    error "route: $regions congested regions in $report, [expr {[llength $figures] / 2}] with an overflow figure"
  }
  if {$regions > 2} {
    return $regions
  }
  set beyond 0
  foreach {- overflow} $figures {
    if {$overflow > 1} {
      incr beyond
    }
  }
  return $beyond
}
