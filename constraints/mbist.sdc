source /opt/signoff/sdc.tcl

set clk_period 1250
set shift_clocks_in_phase 0
source constraints/clocks.tcl

# memory test
# test_mode and scan_en stay low while the engine runs march c- from the tap
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# idle scan inputs
# with scan_en low the chains' first scan inputs take no data, so scan_in is held low like scan_en
set_case_analysis 0 [get_ports scan_in*]

# the engine owns the macros for the whole run, so its select register holds 1 and only the engine's paths reach the
# macro inputs; the register drives an inverting QN pin, which is therefore held at 0
set select_pin [get_pins -of_objects [get_cells u_mbist.owns_macros*] -filter "direction == output"]
set_case_analysis [expr {[get_property $select_pin lib_pin_name] eq "QN" ? 0 : 1}] $select_pin

source constraints/derates.tcl
source constraints/ports.tcl

