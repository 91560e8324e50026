source /opt/signoff/sdc.tcl

set clk_period 1250
set shift_clocks_in_phase 0
source constraints/clocks.tcl

# functional operation
# test_mode and scan_en are tied low by the chip outside of test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# idle scan inputs
# with scan_en low the chains' first scan inputs take no data, so scan_in is held low like scan_en
set_case_analysis 0 [get_ports scan_in*]

source constraints/derates.tcl
source constraints/ports.tcl

