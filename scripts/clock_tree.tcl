set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

if {![info exists ::env(CHECK_DB)]} {
  error "clock tree: CHECK_DB must name a database with a clock tree"
}
set source $::env(CHECK_DB)
set sdc constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
foreach file [list $source $sdc] {
  if {![file exists $file]} {
    error "clock tree: $file is missing"
  }
}

# slow and fast corners
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $source
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
# both corners' SPEF files are read when given. Otherwise the placement estimate is used, with the clock wires on M5
# as the tree was built.
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set failures 0

# tree presence
# the network is followed from each clock port through buffers, inverters and clock gates. Without a tree some net in
# it drives hundreds of clock pins, while the tree builder leaves a few dozen at most on any one net.
set fanout_limit 64
foreach clock {clk pclk tck} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock tree: no net on port $clock"
  }
  set queue [list [$port getNet]]
  set seen {}
  set buffers 0
  set sinks 0
  set widest 0
  set widest_net ""
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set next "NULL"
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        incr buffers
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      }
      if {$next ne "NULL"} {
        lappend queue $next
      } else {
        incr loads
      }
    }
    incr sinks $loads
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  set ok [expr {$widest <= $fanout_limit}]
  puts [format "%-4s %-5s %5d clock pins, %4d buffers and inverters, at most %d pins on one net (%s)" \
    [expr {$ok ? "ok" : "FAIL"}] $clock $sinks $buffers $widest $widest_net]
  if {!$ok} {
    incr failures
  }
}
if {$failures} {
  puts "FAIL clock tree: $source has no clock tree, since a clock net drives more than $fanout_limit pins"
  exit 1
}

# latency and skew by corner
# latency is the rising-edge network delay from the port to the register and macro clock pins. Skew is the worst that
# report_clock_skew finds between a launching and a capturing pin, clock gates included, with uncertainty and CRPR.
proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "clock tree: $command stopped: $message"
  }
  return $text
}

puts "clock tree: $source, $parasitics"
puts [format "%-6s %-6s %12s %12s %10s %11s %10s" clock corner "latency min" "latency max" spread \
  "setup skew" "hold skew"]
foreach corner {slow fast} {
  # report_clock_skew -clocks stops in this OpenSTA, so every clock is read from one report
  set skew {}
  foreach check {setup hold} {
    set text [report_text "report_clock_skew -$check -scenes $corner -digits 1"]
    set clock ""
    foreach line [split $text \n] {
      if {[regexp {^Clock (\S+)$} $line -> name]} {
        set clock $name
      } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew\$" $line -> value] && $clock ne ""} {
        dict set skew $clock $check $value
      }
    }
  }
  foreach clock {clk pclk tck} {
    set latency [report_text "report_clock_latency -clocks $clock -scenes $corner -digits 1"]
    set rise [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $latency] 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $rise -> low high]} {
      error "clock tree: no latency read for $clock at the $corner corner:\n$latency"
    }
    foreach check {setup hold} {
      if {![dict exists $skew $clock $check]} {
        error "clock tree: no $check skew read for $clock at the $corner corner"
      }
    }
    puts [format "%-6s %-6s %9.1f ps %9.1f ps %7.1f ps %8.1f ps %7.1f ps" $clock $corner $low $high \
      [expr {$high - $low}] [dict get $skew $clock setup] [dict get $skew $clock hold]]
  }
}
puts "PASS clock tree: a tree on every clock, latency and skew read at both corners"
