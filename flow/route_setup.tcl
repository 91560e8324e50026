# set-up shared by the route stage, its estimate session and its global-route report
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# slow and fast corners
# the fakeram views are typical only, so one file serves both corners
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach {corner process} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $build/$route_input
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# hold between clk and pclk
# the stage times one mode, and scan shift clocks clk and pclk in phase, where the apb request registers meet the core
# registers with no hold margin, so the functional mode's hold exceptions between them are taken off. Both clocks
# start at zero, so each check is the one that shift makes
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
# a pclk lockup latch launches on the falling edge, which the functional 1250 ps core period meets with a rising edge
# that scan shift never has (both clocks run at the shift period there), so those latches keep no hold check here
set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks clk]
# scan inputs
# the functional mode holds scan_in low and gives it no delay, which leaves shift's hold from scan_in unchecked, so
# the stage takes shift's minimum input delay and a maximum that fits the core period
unset_case_analysis [get_ports scan_in*]
set scan_reference [at_mean_arrival clk]
set_input_delay {*}$scan_reference -min 0 [get_ports scan_in*]
set_input_delay {*}$scan_reference -max 500 [get_ports scan_in*]
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
