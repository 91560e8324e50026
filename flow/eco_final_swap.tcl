# setup and hold swaps on the extraction of the new route, in a session of its own (called from flow/eco.tcl)
# the new route's wires differ from those that the repairs saw, which costs some endpoints their margin. A swap
# changes no wire, so the extraction still holds afterwards
set eco_input $::env(ECO_SWAP_INPUT)
set eco_spef $::env(ECO_SWAP_SPEF)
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

set setup_swaps [vt_swap_setup $setup_margin 15 4]
set hold_swaps [vt_swap_hold $::env(ECO_HOLD_MARGIN) [expr {$setup_margin + 20}] 2]
set swapped [swap_check $block $masters $connected]
puts "eco: $swapped cells swapped on the new route"
write_db $build/$::env(ECO_SWAP_OUTPUT)
