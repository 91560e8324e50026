# worst slack of the timer against that of its path search, around a threshold-voltage swap loop in one session
# (runs/e3_eco_guard.rst). Run by scripts/eco_guard_repro.sh, or alone with the settings below in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting REPRO_DATABASE route.odb]
set spef [setting REPRO_SPEF route.spef]
set sdc [setting REPRO_SDC $build/route.sdc]
set timing_setup [setting REPRO_SETUP scene]
set periods [setting REPRO_PERIODS {}]
set swap_command [setting REPRO_SWAP swap_master]
set guard [setting REPRO_GUARD timer]
set print [setting REPRO_PRINT swap]
set margin [setting REPRO_MARGIN 5]
set hold_guard [setting REPRO_HOLD_GUARD 15]
set rounds [setting REPRO_ROUNDS 4]
set stop [setting REPRO_STOP 0]
set trace [setting REPRO_TRACE 0]
set output [setting REPRO_OUTPUT {}]
set_thread_count [setting FLOW_THREADS 4]
source $platform/liberty_suppressions.tcl

# views
set lib_dir $platform/lib/NLDM
proc view_files {process} {
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                    OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${process}_nldm_220123.lib] {
      lappend files $::lib_dir/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    if {[file exists $::lib_dir/$macro.lib]} {
      lappend files $::lib_dir/$macro.lib
    }
  }
  return $files
}

# a mode's constraints
# a period given for the mode replaces that of every create_clock in the file, which is how the small design is
# given failing endpoints
proc mode_sdc {sdc index} {
  set period [lindex $::periods $index]
  if {$period eq ""} {
    return $sdc
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -- {-period [0-9.]+} $text "-period $period" text
  set copy [file join $::build [file rootname [file tail $sdc]]_$index.sdc]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# scenes
# scene: one scene, slow views only. corners: define_corners with slow and fast views, as run R9's ECO session had.
# modes: set_mode and define_scene with slow and fast scenes for each mode, as the ECO stage has now
switch $timing_setup {
  scene {
    foreach file [view_files SS] {
      read_liberty $file
    }
    read_db $build/$database
    read_spef $build/$spef
    read_sdc [mode_sdc $sdc 0]
  }
  corners {
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
      foreach file [view_files $process] {
        read_liberty -corner $corner $file
      }
    }
    read_db $build/$database
    foreach corner {slow fast} {
      read_spef -corner $corner $build/$spef
    }
    read_sdc [mode_sdc $sdc 0]
  }
  modes {
    foreach file [concat [view_files SS] [view_files FF]] {
      read_liberty $file
    }
    read_db $build/$database
    read_spef -name extracted $build/$spef
    set modes [setting REPRO_MODES {func shift}]
    set index 0
    foreach mode $modes {
      set_mode $mode
      define_scene ${mode}_slow -mode $mode -liberty [view_files SS] -spef extracted
      define_scene ${mode}_fast -mode $mode -liberty [view_files FF] -spef extracted
      read_sdc -mode $mode [mode_sdc $sdc $index]
      set_propagated_clock [all_clocks]
      incr index
    }
  }
  default {
    error "eco_guard: REPRO_SETUP must be scene, corners or modes, not $timing_setup"
  }
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# the two figures
proc timer_worst {} {
  return [format %.1f [sta::worst_slack -max]]
}
proc timer_total {} {
  return [format %.1f [sta::total_negative_slack -max]]
}
proc path_worst {} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
}
proc path_total {} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [format %.1f $total]
}
proc figures {label} {
  puts "eco_guard: $label timer [timer_worst] tns [timer_total] paths [path_worst] tns [path_total]"
}

puts "eco_guard: setup $timing_setup, scenes [llength [get_scenes *]], swap $swap_command, guard $guard,\
  print $print"
figures start
report_worst_slack -max
report_tns

# global router state, as the ECO stage loads it before its swaps
if {$rounds > 0 && [setting REPRO_GLOBAL_ROUTE 1]} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route -start_incremental
}

# swap loop
# the loop of run R9's ECO: each gate on a failing path, from the endpoint back, takes the next faster flavour unless
# its hold slack is under the guard, and a swap that leaves its endpoint or the guard's worst slack worse is undone
proc faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] - base flavour]} {
    return NULL
  }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}
proc guard_worst {} {
  set value [expr {$::guard eq "timer" ? [sta::worst_slack -max] : [path_worst]}]
  if {$::trace} {
    puts [format "eco_guard: read worst slack %.1f" $value]
  }
  return $value
}
proc swap {inst master} {
  if {$::swap_command eq "replace_cell"} {
    replace_cell [get_cells [$inst getName]] [get_lib_cells [$master getName]]
  } else {
    $inst swapMaster $master
  }
}
# every slack that the loop decides on passes through these two, so that REPRO_TRACE can list them in order
proc slack {pin min_max} {
  set value [get_property $pin slack_$min_max]
  if {$::trace} {
    puts [format "eco_guard: read %s slack_%s %.1f" [get_full_name $pin] $min_max $value]
  }
  return $value
}
set count 0
set stopped 0
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} break

  # paths are read before any swap, since a swap frees them
  set paths {}
  foreach path_end $ends {
    lappend paths [[$path_end path] pins]
  }
  set round_swaps 0
  foreach pins $paths {
    set endpoint [lindex $pins 0]
    foreach pin $pins {
      if {[slack $endpoint max] >= $margin} break
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} continue
      # the small design's output ports are unbuffered, and a port pin has no database pin
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set net [$db_pin getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set master [faster_master [$inst getMaster]]
      if {$master eq "NULL"} continue
      if {[slack $pin min] < $hold_guard} continue
      set endpoint_slack [slack $endpoint max]
      set worst [guard_worst]
      set before [$inst getMaster]
      swap $inst $master
      incr count
      set endpoint_after [slack $endpoint max]
      set worst_after ""
      if {$endpoint_after >= $endpoint_slack} {
        set worst_after [guard_worst]
      }
      if {$endpoint_after < $endpoint_slack || $worst_after < $worst} {
        swap $inst $before
        set result undone
      } else {
        incr round_swaps
        set result kept
      }

      # figures after each swap
      # guard prints only what the loop read itself. The others read the timer or the path search again, and so
      # change what the timer has up to date when the loop reads it next
      set label "swap $count [$inst getName] [$before getName] to [$master getName] $result,"
      switch $print {
        guard {
          puts [format "eco_guard: %s endpoint %s %.1f to %.1f, guard %.1f to %s" $label [get_full_name $endpoint] \
            $endpoint_slack $endpoint_after $worst [expr {$worst_after eq "" ? "not read" : [format %.1f $worst_after]}]]
        }
        swap {
          figures $label
        }
        timer {
          puts "eco_guard: $label timer [timer_worst] tns [timer_total]"
        }
        worst {
          puts "eco_guard: $label timer [timer_worst] endpoint [format %.1f [get_property $endpoint slack_max]]"
        }
      }
      if {$count == $stop} {
        set stopped 1
        puts "eco_guard: stopped after swap $count, timer [timer_worst], paths [path_worst], timer [timer_worst]"
        break
      }
    }
    if {$stopped} break
  }
  if {$stopped} break
  puts "eco_guard: round $round, [llength $ends] endpoints under the margin, $round_swaps swaps kept"
  if {$print ne "none"} {
    figures "round $round end,"
  }
  if {!$round_swaps} break
}

# after the loop
figures end
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 3
if {$output ne ""} {
  write_db $build/$output
  figures written
}
