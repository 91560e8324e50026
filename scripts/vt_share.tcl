set platform $::env(FLOW_HOME)/platforms/asap7
set limit 28.0

# design from a database, or from a netlist linked against the kit's LEFs
if {[info exists ::env(CHECK_NETLIST)]} {
  set source $::env(CHECK_NETLIST)
  if {![file exists $source]} {
    error "vt share: netlist $source is missing"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $source
  link_design ifu
} else {
  set source build/flow/stitch.odb
  if {[info exists ::env(CHECK_DB)]} {
    set source $::env(CHECK_DB)
  }
  if {![file exists $source]} {
    error "vt share: database $source is missing"
  }
  read_db $source
}

# standard cells by threshold voltage
# taps, fillers and decaps carry no signal and are left out, and so are the macros
set count {LVT 0 RVT 0 SLVT 0}
set area {LVT 0.0 RVT 0.0 SLVT 0.0}
set unknown {}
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
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { set flavour SLVT }
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_R$} { set flavour RVT }
    default {
      lappend unknown [$master getName]
      continue
    }
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [$master getArea] / 1e6}]
}
if {[llength $unknown]} {
  error "vt share: [llength $unknown] cells of no known threshold voltage, such as [lindex [lsort -unique $unknown] 0]"
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
if {!$cells} {
  error "vt share: $source has no standard cells"
}
puts "vt share: $source"
puts [format "%-6s %8s %7s %12s %7s" flavour cells share "area um2" share]
foreach flavour {LVT RVT SLVT} {
  puts [format "%-6s %8d %6.1f%% %12.1f %6.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / $cell_area}]]
}
puts [format "%-6s %8d %7s %12.1f" total $cells "" $cell_area]

set share [expr {100.0 * [dict get $count SLVT] / $cells}]
if {$share > $limit} {
  puts [format "FAIL vt share: SLVT is %.1f%% of %d cells, above %.0f%%" $share $cells $limit]
  exit 1
}
puts [format "PASS vt share: SLVT is %.1f%% of %d cells, at most %.0f%%" $share $cells $limit]
