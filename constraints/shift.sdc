source /opt/signoff/sdc.tcl

set clk_period 10000
set shift_clocks_in_phase 1
source constraints/clocks.tcl

# scan shift
# test_mode bypasses the reset synchronizers and opens the clock gates, and scan_en stays free so that it is timed
set_case_analysis 1 [get_ports test_mode]

source constraints/derates.tcl
source constraints/ports.tcl

# scan ports, east edge, at 40% of the shift period
# outside shift scan_en is held low, so the scan ports carry no data and have no budget there
set scan_budget [expr {0.4 * $clk_period}]
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 $scan_in
set_input_delay {*}$core -max $scan_budget $scan_in
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]

