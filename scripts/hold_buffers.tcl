set limit 10.0

if {![info exists ::env(CHECK_DB)]} {
  error "hold buffers: CHECK_DB must name a database after hold repair"
}
set source $::env(CHECK_DB)
if {![file exists $source]} {
  error "hold buffers: database $source is missing"
}
read_db $source

# hold buffers
# repair_timing -hold names every buffer it inserts hold<N>, whatever the mode it repairs, and the delay cells (HB*)
# serve no other purpose in this design, so either marks a hold buffer
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} continue
  set area [expr {[$master getArea] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  error "hold buffers: $source has no standard cells"
}

# a database without a single hold buffer has not been through hold repair, and nothing can be judged
if {!$hold_count} {
  puts "FAIL hold buffers: $source has no cell named hold<N> and no delay cell, so no hold repair has run on it"
  exit 1
}

puts "hold buffers: $source"
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-24s %6d" $master [dict get $masters $master]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set summary [format "%d hold buffers, %.1f of %.1f um2 of standard cells (%.2f%%)" \
  $hold_count $hold_area $cell_area $share]
if {$share >= $limit} {
  puts "FAIL hold buffers: $summary, not under [format %.0f $limit]%"
  exit 1
}
puts "PASS hold buffers: $summary, under [format %.0f $limit]%"
