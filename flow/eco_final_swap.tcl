# setup swaps on the extraction of the new route, in a session of its own (called from flow/eco.tcl)
# rerouting the hold buffers' nets moves their neighbours' wires too, which costs some endpoints their margin. A swap
# changes no wire, so the extraction still holds afterwards
set eco_input eco_routed.odb
set eco_spef eco_after.spef
source flow/eco_setup.tcl
source flow/eco_swap_procs.tcl
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)

set masters {}
set connected {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set connected [$inst getName] [connections $inst]
}

# global router state, loaded so that a swap finds it, and never ended, so that no net is routed again
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

set swaps [vt_swap_setup $setup_margin 15 4]
set swapped [swap_check $block $masters $connected]
puts "eco: $swapped cells swapped on the new route"
write_db $build/eco_swapped.odb
