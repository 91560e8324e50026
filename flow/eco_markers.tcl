# the markers that a detailed route left, read from its report (called from flow/eco.tcl; tested by
# tests/checks/run.sh on tests/cases/eco_markers_*.rpt)
# the count of markers in a route's report and the nets that they name, each once. A missing report or a line of
# another form stops the stage
proc eco_marker_nets {report} {
  if {![file exists $report]} {
    error "eco: no marker report $report"
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set markers 0
  set nets {}
  foreach line $lines {
    if {[string trim $line] eq "" || [regexp {^\s*bbox = } $line]} {
      continue
    } elseif {[regexp {^violation type: } $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source - net] && $net ni $nets} {
          lappend nets $net
        }
      }
    } else {
      error "eco: unparsed line in $report: $line"
    }
  }
  return [list $markers $nets]
}
