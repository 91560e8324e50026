# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# redirect and update, north edge
set north_in [get_ports {redir_* upd_*} -filter "direction == input"]
set north_out [get_ports {redir_* upd_*} -filter "direction == output"]
set_input_delay {*}$core -min 0 $north_in
set_input_delay {*}$core -max 600 $north_in
set_output_delay {*}$core -min 0 $north_out
set_output_delay {*}$core -max 600 $north_out

# decode, south edge
set south_in [get_ports dec_* -filter "direction == input"]
set south_out [get_ports dec_* -filter "direction == output"]
set_input_delay {*}$core -min 0 $south_in
set_input_delay {*}$core -max 500 $south_in
set_output_delay {*}$core -min 0 $south_out
set_output_delay {*}$core -max 500 $south_out

# refill, west edge
set west_in [get_ports refill_* -filter "direction == input"]
set west_out [get_ports refill_* -filter "direction == output"]
set_input_delay {*}$core -min 0 $west_in
set_input_delay {*}$core -max 550 $west_in
set_output_delay {*}$core -min 0 $west_out
set_output_delay {*}$core -max 450 $west_out

# apb, east edge
set apb_in [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$apb -min 0 $apb_in
set_input_delay {*}$apb -max 4000 $apb_in
set_output_delay {*}$apb -min 0 $apb_out
set_output_delay {*}$apb -max 4000 $apb_out

# jtag, east edge
set jtag_in [get_ports jtag_* -filter "direction == input"]
set jtag_out [get_ports jtag_* -filter "direction == output"]
set_input_delay {*}$jtag -min 0 $jtag_in
set_input_delay {*}$jtag -max 8000 $jtag_in
set_output_delay {*}$jtag -min 0 $jtag_out
set_output_delay {*}$jtag -max 8000 $jtag_out

# asynchronous resets
# rst_n, presetn and trst_n come from outside with no clock, and each is released through a synchronizer or acts on the tap
# alone, so they are bounded by one core period instead of timed against a clock, and need no hold check
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
