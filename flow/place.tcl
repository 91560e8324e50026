source flow/setup.tcl
read_db $build/scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# scan_en and test_mode are left free in the flow, because repair skips a net that case analysis holds and scan_en
# reaches every scan flop
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routing layers
set_routing_layers -signal M1-M7 -clock M1-M7

# placement density
# the target is the cells' share of the rows they can use, plus room for the buffers and tree still to come
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set density [expr {min(0.70, $cell_area / $row_area + 0.20)}]
puts [format "place: cells %.0f um2 in %.0f um2 of rows (%.1f%%), density %.2f" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] $density]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# electrical repair
# the scan enable and the reset reach thousands of pins, and slack read before buffering them means nothing
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/place.odb
