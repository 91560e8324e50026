# the shortest sequence found that leaves the timer's worst slack wrong: one swap, then one slack read on a pin
# (runs/e3_eco_guard.rst). REPRO_INSTANCE and REPRO_PIN name cells of the small design's routed database
set ::env(REPRO_ROUNDS) 0
source [file join [file dirname [info script]] eco_guard_repro.tcl]

set inst [[ord::get_db_block] findInst [setting REPRO_INSTANCE rebuffer56]]
set pin [get_pins [setting REPRO_PIN output40/Y]]
set original [$inst getMaster]
set faster [faster_master $original]

puts "eco_guard: before the swap, timer [timer_worst]"
report_worst_slack -max
swap $inst $faster
puts "eco_guard: [$inst getName] [$original getName] to [$faster getName]"
puts [format "eco_guard: [get_full_name $pin] slack_min %.1f" [get_property $pin slack_min]]
report_worst_slack -max
report_tns
figures "after the swap and the read,"

# the endpoint that the timer takes for its worst
set vertex [sta::worst_slack_vertex max]
puts [format "eco_guard: timer's worst endpoint %s, its slack_max %.1f" [get_full_name [$vertex pin]] \
  [get_property [$vertex pin] slack_max]]
report_checks -path_delay max -to [$vertex pin] -format end

# database for a new session
write_db $build/eco_guard_minimal.odb
