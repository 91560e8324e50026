set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# slow and fast views
# the fakeram views are typical only, so one file serves both corners
set lib_dir $platform/lib/NLDM
set views {slow {} fast {}}
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                    OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${process}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
      dict lappend views $corner $lib_dir/asap7sc7p5t_$name
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
  dict lappend views slow $lib_dir/$macro.lib
  dict lappend views fast $lib_dir/$macro.lib
}

read_db $build/$eco_input
# the platform has one set of extraction rules, so both corners take the same parasitics
# where a repair before this session took the wires of some nets, those nets keep the estimate on their global
# routes ($eco_estimate), which the extraction then replaces on every net that is still routed
if {[info exists eco_estimate]} {
  read_spef -name extracted $build/$eco_estimate
}
read_spef -name extracted $build/$eco_spef

# modes and corners
# every mode is timed at both corners, as sign-off times them, so a repair sees the checks of all four modes at once
# the port-budget helper keeps one record per session of ports with a referenced input delay and refuses the next
# mode's delay on them, although each mode keeps its own, so the record is cleared before each mode
# clock gates: in shift and capture test_mode holds each gate's SE at 1, and the timer then passes no clock edge
# through the gate, so the registers behind it would go untimed there (on R19's final database the hold miss that
# sign-off found in shift at FF had no path at all). The gate's clock arc is the same with SE at 0 and ENA free, so
# in those modes SE is set to 0 for the timer alone
set ::clock_tree_built 1
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [get_pins [get_full_name [get_cells [$inst getName]]]/SE]
  }
}
if {![llength $gate_enables]} {
  error "eco: no clock gate found"
}
set modes {func shift capture mbist}
foreach mode $modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $views $corner] -spef extracted
  }
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {$mode in {shift capture}} {
    set_case_analysis 0 $gate_enables
  }
}
source $platform/setRC.tcl

# timing of every scene from the path search
# the timer's own worst slack and total can go wrong after cell swaps while its path search does not, so every
# figure that the stage decides on or reports is read from paths. Each search frees the paths of the one before, so
# a figure is read before the next search
proc scene_timing {scene delay} {
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  set worst [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
  set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  set total 0.0
  foreach path_end $failing {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list $worst [llength $failing] $total]
}

proc timing_table {title channel} {
  set lines [list $title [format "%-14s %10s %8s %12s %10s %8s %12s" scene setup failing total hold failing total]]
  foreach scene [get_scenes *] {
    lassign [scene_timing $scene max] setup setup_count setup_total
    lassign [scene_timing $scene min] hold hold_count hold_total
    lappend lines [format "%-14s %10s %8d %12.1f %10s %8d %12.1f" $scene $setup $setup_count $setup_total \
      $hold $hold_count $hold_total]
  }
  foreach line $lines {
    puts $line
    puts $channel $line
  }
}
