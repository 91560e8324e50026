# scan inputs
# the functional mode holds scan_in low and gives it no delay, so the stage saw no hold check on it, and scan shift
# missed hold from scan_in by 53 ps (R4); the stage takes shift's minimum input delay, and a maximum that fits the core
# period
unset_case_analysis [get_ports scan_in*]
set scan_reference [at_mean_arrival clk]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in*]
set_input_delay {*}$scan_reference -max 500 [get_ports scan_in*]

set block [ord::get_db_block]

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# extracted parasitics
# the platform has one set of extraction rules, so both corners read the same file
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}

set report $build/reports/eco.txt
puts "eco: routed database, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report
}

# net signatures
# a net whose pins change or move loses its wires below, and only those nets are routed again
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# timing repair
# unchanged cells are locked while the placer legalises, so only new and resized cells move
global_route -start_incremental

# port registers near the mean arrival
# a register on a port path must clock within 62.5 ps of the mean arrival at every corner (R4: 22 of 947 up to
# 92.7 ps late at the slow corner), so each one more than 50 ps off moves to the leaf within 25 um whose registers
# clock closest to the mean, at most three to a leaf so that its slew holds; the leaf nets are routed again with the
# other changed nets
set mean [mean_clock_arrival clk slow]
proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_|test_mode|clk$|pclk|presetn|apb_|tck|trst_n|jtag_)} [$bterm getName]]} continue
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other isOutputSignal] != $forward} continue
          if {[$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set port_registers [port_registers $block]
proc clock_arrival_slow {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
}
set leaf_arrival {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]] || ![string match *clock_root*_regs* [$net getName]]} continue
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lappend times [clock_arrival_slow [$iterm getInst]]
  }
  if {[llength $times]} {
    dict set leaf_arrival [$net getName] [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}
set moved 0
set added {}
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set offset [expr {[clock_arrival_slow $inst] - $mean}]
  if {abs($offset) <= 50 || ![dict exists $leaf_arrival [[$clock_pin getNet] getName]]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_offset $offset
  dict for {leaf time} $leaf_arrival {
    set driver [[$block findNet $leaf] getFirstOutput]
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > 25 * [$block getDbUnitsPerMicron]} continue
    if {[dict exists $added $leaf] && [dict get $added $leaf] >= 3} continue
    if {abs($time - $mean) < abs($best_offset)} {
      set best $leaf
      set best_offset [expr {$time - $mean}]
    }
  }
  if {$best eq "" || abs($offset) - abs($best_offset) < 20} continue
  dict incr added $best
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  puts [format "eco: %s from %.1f to about %.1f ps off the mean, on %s" $name $offset $best_offset $best]
  incr moved
}
puts "eco: [dict size $port_registers] port registers, $moved moved to another leaf"

# slew and load on the extracted wires: R3 left 744 pins over the 320 ps limit, which the placement estimate missed
# a repair that stops leaves the changes made so far, which are legalised and routed like the others
if {[catch {repair_design} message]} {
  puts "eco: slew repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 30} message]} {
  puts "eco: hold repair stopped: $message"
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set changed $name 1
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# detailed route with pin access retries
# on a routed block the router can stop with DRT-1231 on a pin of a net that was not touched; that net loses its
# wires and the route is run again
proc route_changed {block drc_report} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 3} message]} {
      return
    }
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $message - inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: $message"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "eco: no access point on $inst_name/$pin_name, net [$net getName] routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  error "eco: detailed route stopped four times on pin access"
}

# routing of the changed nets
# the router's late passes take about ten minutes each on this block (R4, R5), so the ECO route stops after three,
# and the markers that the route stage left are worked on in those passes only
set drc_report $build/reports/eco_drc.rpt
route_changed $block $drc_report
check_antennas -report_file $build/reports/eco_antennas.txt
# instance and net names
# insert_buffer gave the clock root buffer and its input net one name, which the written netlist cannot hold, so a
# net that shares its name with an instance takes a suffix, once the router is done with the nets
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco: net [$net getName] renamed, an instance has its name"
    $net rename [$net getName]_net
  }
}

write_db $build/eco.odb

# result on fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts $report "after repair"
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5 >> $report
}
report_clock_skew >> $report
report_design_area >> $report
