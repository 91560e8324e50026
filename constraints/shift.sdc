source /opt/signoff/sdc.tcl

set clk_period 10000
set shift_clocks_in_phase 1
source constraints/clocks.tcl

# scan shift
# test_mode bypasses the reset synchronizers and opens the clock gates, and scan_en stays free so that it is timed
set_case_analysis 1 [get_ports test_mode]

source constraints/derates.tcl
source constraints/ports.tcl

