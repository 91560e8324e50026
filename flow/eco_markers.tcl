# the markers that a detailed route left, read from its report (called from flow/eco.tcl; tested by
# tests/checks/run.sh on tests/cases/eco_markers_*.rpt)
# the count of markers in a route's report, the nets that they name, each once, and the layer, box and first
# instance of each marker that also names an instance, such as a macro's obstruction. A missing report or a line
# of another form stops the stage
proc eco_marker_nets {report} {
  if {![file exists $report]} {
    error "eco: no marker report $report"
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set markers 0
  set nets {}
  set boxes {}
  set instance ""
  set number {(-?[0-9]+(?:\.[0-9]+)?)}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^violation type: } $line]} {
      incr markers
      set instance ""
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source - net] && $net ni $nets} {
          lappend nets $net
        }
        if {[regexp {^inst:(.+)$} $source - name] && $instance eq ""} {
          set instance $name
        }
      }
    } elseif {[regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" $line - \
                 x1 y1 x2 y2 layer]} {
      if {$instance ne ""} {
        lappend boxes [list $layer $x1 $y1 $x2 $y2 $instance]
      }
    } else {
      error "eco: unparsed line in $report: $line"
    }
  }
  return [list $markers $nets $boxes]
}
