# bad input for the ECO stage's swap check (scripts/eco_swap_check.sh)
# the stage's repair is replaced by one that gives a single buffer the master of a larger buffer, whose outline and
# pins differ, as a repair that resized a cell would; the stage must then stop before it writes its database
proc vt_swap_setup {args} {
  set block [ord::get_db_block]
  set larger [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
      $inst swapMaster $larger
      puts "eco_bad_swap: [$inst getName] given [$larger getName]"
      return 1
    }
  }
  error "eco_bad_swap: no BUFx2_ASAP7_75t_R to swap"
}
source flow/eco.tcl
