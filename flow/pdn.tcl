source flow/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites
# bumps stand on a 50 um pitch around the die centre, VDD and VSS alternating in both directions
set bump_pitch 50.0
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set bump_columns {}
for {set x [expr {$centre_x - $bump_pitch * floor($centre_x / $bump_pitch)}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_columns $x
}
set bump_rows {}
for {set y [expr {$centre_y - $bump_pitch * floor($centre_y / $bump_pitch)}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_rows $y
}

# mesh pitch and offsets
# M8 and M9 run in VDD and VSS pairs of the widest strap they allow (2 um), seven pairs to the bump pitch and one pair
# centred on each bump row and column, because each bump feeds one M9 strap at a point. Neither layer carries signal
# wires, so the density costs no routing
set mesh_width 2.0
set mesh_spacing 1.2
set mesh_pitch [expr {$bump_pitch / 7}]
set pair_half [expr {($mesh_width + $mesh_spacing) / 2}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set m9_offset [expr {fmod([lindex $bump_columns 0] - $pair_half - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod([lindex $bump_rows 0] - $pair_half - $core_y, $mesh_pitch)}]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# over the macro columns M6 is the one layer that runs along the strip, so its straps take the wider M7 pitch of 10.8 um
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# M7 straps stay under the 0.64 um that rule M7.W.2 allows, and at this pitch they take a third of M7's tracks,
# which its light signal load can spare
add_pdn_stripe -grid core -layer M7 -width 0.576 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the via arrays above M6 take wider cut pitches, because the default ones break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the macros carry their supply on M4 across their width, met here by the M5 straps that pass over them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# bump pins
# each bump lands on its own net's M9 strap, and the pin covers the strap under a 16 um pad
set m9 [[ord::get_db_tech] findLayer M9]
set column 0
foreach x $bump_columns {
  set row 0
  foreach y $bump_rows {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    set strap {}
    set distance 1e9
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($middle - $x) < $distance} {
          set distance [expr {abs($middle - $x)}]
          set strap $box
        }
      }
    }
    if {$distance > $mesh_width + $mesh_spacing} {
      error [format "no %s strap under the bump at (%.1f, %.1f)" $net_name $x $y]
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    set bottom [expr {max(round(($y - 8.0) * $dbu), [$core yMin])}]
    set top [expr {min(round(($y + 8.0) * $dbu), [$core yMax])}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [$strap xMin] $bottom [$strap xMax] $top
    $pin setPlacementStatus FIRM
    puts [format "bump %s at (%.2f, %.2f) on the M9 strap at x %.2f" $net_name $x $y \
      [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}]]
    incr row
  }
  incr column
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
