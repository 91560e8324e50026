set route_input cts.odb
source flow/route_setup.tcl
file mkdir $build/reports

# global-route parasitics
# the repairs read parasitics from a global route made in a session of its own (flow/grt_estimate.tcl), because in a
# session with a global route the router follows every net change and the repairs either waited on a reroute of each
# changed net or stopped the session in the router's dirty-net callback
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/grt_estimate.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/grt_estimate_$corner.spef
}

# repair on the global route
# the repairs run before the global route that the detailed router follows, because after detailed routing their
# changed nets sent the router over every net again. Changed nets take wire-load estimates (EST-0027)
# the hold buffers stay barred until the hold repair, because the slew repair took HB1xp67 as a repeater of long wires
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_placement_padding -global -left 1 -right 1
# a repair that stops keeps the changes made so far, which are legalised and routed like the others
# the slew margin covers the pins that sign-off found over the limit. The setup margin covers the gap between a
# 30-iteration global route and the extracted route at 95% of the endpoints near the limit, 112 ps at SS
# (runs/k1_route_correlation.rst)
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  puts "route: slew repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 120 -repair_tns 100} message]} {
  puts "route: setup repair stopped: $message"
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# hold keeps a 5 ps margin, because the same 95% point (16 ps at FF) taken as a margin put 10,475 endpoints under it
# and filled the rows with hold buffers, and the ECO repairs the few that extraction reads worse
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 30} message]} {
  puts "route: hold repair stopped: $message"
}

# legal sites for the repairs' cells
# the hold buffers crowd the bank-group channels, where with the global padding 438 cells found no site, so the
# delay cells go unpadded, and if cells are still left over the padding is dropped for all
set_placement_padding -masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} -left 0 -right 0
if {[catch {detailed_placement} message]} {
  puts "route: legalisation with padding stopped: $message"
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}
check_placement -verbose
global_connect
puts "route: after repair, on the estimate session's parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# global route
# an overflowing global route leaves shorts that no number of detailed-route passes removes, so the stage stops here
# unless the route fits
source flow/route_layers.tcl
pin_access
file delete -force $build/reports/congestion.rpt
# resistance-aware layer assignment keeps the tree's trunk nets from the long detours that the congestion passes
# otherwise gave them (105 ps of wire on a 45 um trunk net against 6 ps)
global_route -congestion_iterations 30 -resistance_aware -allow_congestion -congestion_report_file $build/reports/congestion.rpt \
  -verbose
write_db $build/grt_first.odb
source flow/route_fit.tcl
puts "route: first global route, [congested_regions $build/reports/congestion.rpt] congested regions"
# the slew repair on this route's parasitics (flow/route_repair.tcl) and the global route that the detailed router
# follows, which must fit (flow/route_detail.tcl), run in sessions of their own, called by make
