# timing view of one corner
# each corner is written in a session of its own, because with both loaded the fast view takes the slow clock-to-output
if {[info exists ::env(FLOW_CORNER)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set build $::env(FLOW_BUILD)
  set_thread_count $::env(FLOW_THREADS)
  source $platform/liberty_suppressions.tcl
  set corner $::env(FLOW_CORNER)
  set process [dict get {slow SS fast FF} $corner]
  set lib_dir $platform/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $build/final.odb

  # the model would count the port driving cell into every arc and show the top a better hold than flat timing, so
  # the view is written from a run-time copy of the constraints without it
  set view_sdc $build/views/timing_sdc
  file mkdir $view_sdc
  foreach name {clocks.tcl derates.tcl ports.tcl} {
    file copy -force constraints/$name $view_sdc/$name
  }
  set file [open constraints/func.sdc]
  set text [string map [list constraints/ $view_sdc/] [read $file]]
  close $file
  set file [open $view_sdc/func.sdc w]
  puts -nonewline $file $text
  close $file
  set file [open $view_sdc/ports.tcl]
  set text [read $file]
  close $file
  if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
    error "final: no set_driving_cell in ports.tcl"
  }
  set file [open $view_sdc/ports.tcl w]
  puts -nonewline $file $text
  close $file
  set ::clock_tree_built 1
  read_sdc $view_sdc/func.sdc
  read_spef $build/views/ifu_$corner.spef
  set_propagated_clock [all_clocks]

  # the model counts the source latency into every arc, so the source latency is zeroed first
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ifu_$corner -cell_name ifu $build/views/ifu_$corner.lib
  puts "final: timing view $build/views/ifu_$corner.lib"
  exit
}

source flow/setup.tcl
read_db $build/eco.odb
set block [ord::get_db_block]

# fill and checks
# plain fillers only, because decap cells placed after routing can break spacing to the wires, and each threshold
# flavour needs its own, since the placer matches a filler to the implant of its neighbours
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/final_antennas.txt
report_design_area
write_db $build/final.odb
write_def $build/final.def

# gds
# klayout finds the LEFs of a technology file relative to the DEF, so a run-time copy names them by full path
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef \
  [lmap flavour {L R SL} {format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform $flavour}] \
  [lmap macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {format %s/lef/%s.lef $platform $macro}]]
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $lefs {format <lef-files>%s</lef-files> [file normalize $lef]}] ""] technology
set file [open $build/klayout.lyt w]
puts -nonewline $file $technology
close $file

# the fakeram macros have no layout in the kit and stay empty cells, kept as black boxes
set cell_gds [lmap flavour {L R SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $flavour}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=ifu -rd in_def=$build/final.def -rd in_files=$cell_gds -rd seal_file= \
  -rd out_file=$build/final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# netlists and chain definitions
file mkdir $build/views
file copy -force $build/chains_tree.txt $build/views/ifu_chains.txt
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build/views/ifu.v
write_verilog -include_pwr_gnd $build/views/ifu_physical.v

# parasitics
# the platform has one set of extraction rules, so the slow and fast files are the same extraction
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/ifu_slow.spef
file copy -force $build/views/ifu_slow.spef $build/views/ifu_fast.spef

# abstract
write_abstract_lef -bloat_occupied_layers $build/views/ifu.lef
