# bad input for the ECO stage's swap check (scripts/eco_swap_check.sh)
# the stage's repair is replaced by one that swaps the nets on the two inputs of a single NAND gate, as a pin swap
# would, which the routed wires do not follow; the stage must then stop before it writes its database
proc vt_swap_setup {args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match NAND2x*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set a [$inst findITerm A]
    set b [$inst findITerm B]
    set net_a [$a getNet]
    set net_b [$b getNet]
    if {$net_a eq "NULL" || $net_b eq "NULL" || $net_a eq $net_b} continue
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
    puts "eco_bad_pins: nets on [$inst getName]/A and B swapped"
    return 1
  }
  error "eco_bad_pins: no NAND2 gate with two input nets"
}
source flow/eco.tcl
