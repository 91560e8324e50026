source flow/setup.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# clock domains
# plain clocks on the three ports are enough to sort the registers, and no mode's case analysis stops a gated branch
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set candidates {}
foreach domain {clk pclk} {
  foreach cell [all_registers -clock $domain -edge_triggered -cells] {
    lappend candidates [[sta::sta_to_db_inst $cell] getName]
  }
}
set tap_registers [llength [all_registers -clock tck -cells]]

# scan swap
# scan_replace crashes on asap7, so each flop is rebuilt by odb as its SDFH twin with the same name, place and nets;
# SE joins scan_en and SI stays open until the chains are stitched after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set first_stages 0
set no_twin {}
foreach name [lsort -unique $candidates] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match *sync_stage1* $name]} {
    incr first_stages
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    dict incr no_twin $master
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

puts "scan: $swapped flops swapped to SDFH, $first_stages synchronizer first stages kept"
puts "scan: $tap_registers tap registers on tck kept"
dict for {master count} $no_twin {
  puts "scan: $count $master kept, no scan twin"
}

write_db $build/scan.odb
