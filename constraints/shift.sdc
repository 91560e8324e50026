source /opt/signoff/sdc.tcl

set clk_period 10000
source constraints/clocks.tcl

# scan shift
# test_mode bypasses the reset synchronizers and opens the clock gates, and scan_en stays free so that it is timed
set_case_analysis 1 [get_ports test_mode]

source constraints/derates.tcl
source constraints/ports.tcl

# scan enable at the apb flops
# scan_en is timed against the clock of the flops that it reaches, with the same budget, so neither of its two arrivals
# is a crossing
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
