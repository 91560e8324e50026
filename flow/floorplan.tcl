source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth.v
link_design ifu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# fixed at RTL freeze from 6,700 um2 of cells and 14,085 um2 of macros at 53%, with the die three times as wide as it
# is tall and a margin that keeps the pins clear of the grid
set margin 2.16
set site_width 0.054
set core_width 347.328
set core_height 112.860
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.0f um2 + macros %.0f um2 = %.0f um2 in a core of %.3f x %.3f um (%.0f um2, %.1f%%)" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: die %.3f x %.3f um (%.0f um2, %.3f:1)" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro columns
# every macro keeps the north edge; a bank group is a facing pair around its channel, the left macro mirrored so that
# both pin edges face the channel, and the centre column holds the target table above two tag macros on each side
set core_left $margin
set core_top [expr {$margin + $core_height}]
set group_width 45.4
set centre_width 45.0
set spare [expr {$core_width - 4 * $group_width - $centre_width}]
set west_width [expr {$spare * 44.0 / 123.4}]
set group_left {}
foreach group {0 1 2 3} {
  set offset [expr {$west_width + $group * $group_width + ($group >= 2 ? $centre_width : 0)}]
  lappend group_left [expr {$core_left + $offset}]
}
set centre_left [expr {$core_left + $west_width + 2 * $group_width}]
puts [format "macros: west region %.1f um, bank groups at x %s, centre column at x %.1f, east region %.1f um" \
  $west_width [join [lmap x $group_left {format %.1f $x}] " "] $centre_left [expr {$spare - $west_width}]]

set stack_level {u_target_ram 0 lo 1 hi 2}
# stacked macros keep a gap, because the lowest read pin lies 48 nm above its macro's edge and a wire on it breaks
# M4 spacing to the obstruction of an abutting macro below
set stack_gap 0.192
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[regexp {u_bank_group_(\d)\.u_ram_(lo|hi)} $name -> group half]} {
    set left [lindex $group_left $group]
    set x [expr {$half eq "lo" ? $left : $left + $group_width - $width}]
    set top $core_top
    set orient [expr {$half eq "lo" ? "MY" : "R0"}]
  } elseif {[regexp {u_target_ram_(\d)} $name -> column]} {
    set x [expr {$column == 0 ? $centre_left : $centre_left + $centre_width - $width}]
    set top $core_top
    set orient [expr {$column == 0 ? "MY" : "R0"}]
  } elseif {[regexp {u_tag_(a|b)_(lo|hi)} $name -> copy half]} {
    set x [expr {$copy eq "a" ? $centre_left : $centre_left + $centre_width - $width}]
    set target_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
    set top [expr {$core_top - $target_height - $stack_gap - ($half eq "hi" ? $height + $stack_gap : 0)}]
    set orient [expr {$copy eq "a" ? "MY" : "R0"}]
  } else {
    error "macro $name has no place in the floorplan"
  }

  # macro pins sit on M4 tracks, so the origin keeps the 48 nm grid in y; in x it keeps the site grid, rounded
  # towards the channel so that neighbouring slots never overlap
  set sites [expr {($x - $core_left) / $site_width}]
  set sites [expr {$orient eq "MY" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  set x [expr {$core_left + $sites * $site_width}]
  set y [expr {floor(($top - $height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-16s %s at (%.3f, %.3f)" $name [$master getName] $orient $x $y]
}

# rows, halos and taps
# the channels keep rows for the bank-group logic; a 1.08 um halo leaves room for hold buffers on the macro pins
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

suppress_message PPL 70

# pin spreading along one edge, alternating two layers and kept on their tracks
proc edge_pins {names side from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + $index * $step}]
    set grid [$tech findLayer $layer]
    if {$side in {north south}} {
      set pitch [expr {[$grid getPitchX] / double($dbu)}]
      set offset [expr {[$grid getOffsetX] / double($dbu)}]
    } else {
      set pitch [expr {[$grid getPitchY] / double($dbu)}]
      set offset [expr {[$grid getOffsetY] / double($dbu)}]
    }
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [expr {[$grid getWidth] / double($dbu)}]
    switch $side {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.4] }
      south { set location [list $along 0]; set size [list $width 0.4] }
      west { set location [list 0 $along]; set size [list 0.4 $width] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list 0.4 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc port_names {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]]
}

# pin spans
foreach inst [$block getInsts] {
  if {[regexp {u_bank_group_1\.u_ram_lo} [$inst getName]]} {
    set span_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
  if {[regexp {u_bank_group_2\.u_ram_hi} [$inst getName]]} {
    set span_right [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set centre [expr {$centre_left + $centre_width / 2}]
set bottom [expr {$margin + 1.0}]
set top [expr {$core_top - 1.0}]

# north: redirect west of the clock, update east of it
edge_pins [port_names redir_*] north $span_left [expr {$centre - 3.0}] {M5 M7}
edge_pins {clk rst_n} north [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5}
edge_pins [port_names upd_*] north [expr {$centre + 3.0}] $span_right {M5 M7}

# south: decode at the east end, below the fetch queue
# the queue fills the east region, so its output registers sit above their pins and the groups never run back
# along the strip; slots 0-3 and the group pc west, control in the middle, slots 4-7 and the target pc east
set west_slots {}
set east_slots {}
foreach slot {0 1 2 3 4 5 6 7} {
  set pins {}
  for {set bit [expr {32 * $slot}]} {$bit < 32 * $slot + 32} {incr bit} {
    lappend pins "dec_instr\[$bit\]"
  }
  for {set bit [expr {4 * $slot}]} {$bit < 4 * $slot + 4} {incr bit} {
    lappend pins "dec_predecode\[$bit\]"
  }
  if {$slot < 4} {
    lappend west_slots {*}$pins
  } else {
    lappend east_slots {*}$pins
  }
}
set decode_left [expr {[lindex $group_left 3] + $group_width + 2.0}]
set decode_right [expr {$core_left + $core_width - 2.0}]
set decode_centre [expr {($decode_left + $decode_right) / 2}]
edge_pins [concat $west_slots [port_names dec_pc*]] south $decode_left [expr {$decode_centre - 2.0}] {M5 M7}
edge_pins [port_names {dec_valid dec_ready dec_count* dec_split* dec_taken}] south \
  [expr {$decode_centre - 1.5}] [expr {$decode_centre + 1.5}] {M5 M7}
edge_pins [concat $east_slots [port_names dec_target_pc*]] south [expr {$decode_centre + 2.0}] $decode_right {M5 M7}

# west: refill
edge_pins [port_names refill_*] west $bottom $top {M4 M6}

# east: apb at the top, then jtag, test and scan
set east_pins [concat {pclk presetn} [port_names apb_*] {tck trst_n} [port_names jtag_*] \
  {test_mode scan_en} [port_names {scan_in* scan_out*}]]
edge_pins $east_pins east $top $bottom {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $build/floorplan.odb
