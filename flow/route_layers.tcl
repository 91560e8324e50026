# shared by the route stage and its estimate session

# layers
# M1 carries the cell pins and rails, so signal wires start on M2, and the tree stays on M5 and above
set_routing_layers -signal M2-M7 -clock M5-M7

# capacity
# the macro columns block M1 to M4, so wires along the strip crowd M4 and M6 over the centre column while M5 and M7
# stay nearly idle, and the derating that keeps room for pin access is kept to M2 and M3
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# clock wire rules
# the tree's nets carry double spacing, which the centre column cannot spare, and global route would otherwise drop
# the rule one net at a time and repeat all its overflow passes after each
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
