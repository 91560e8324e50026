# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# jtag clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 40 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# core and apb crossing
# clk and pclk are asynchronous and meet only in the request and acknowledge handshake and the reset flag handshake,
# each behind a two-flop synchronizer, so both directions are bounded by one core period and have no hold check. In scan
# shift the tester drives both clocks in phase and the chains pass between them through lockup latches, so there they
# are timed as one clock.
if {!$shift_clocks_in_phase} {
  set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
  set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# core and jtag crossing
# clk and tck are asynchronous; the mbist start level and the done and running bits cross through synchronizers, and the
# fail bits change only while the synchronized done is 0, so both directions are bounded by one core period and have
# no hold check
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
