# extracted parasitics of a routed database for the ECO stage, in a session of its own (called from flow/eco.tcl)
# the extractor rewrites the wires of every net it reads, so this session writes no database
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
read_db $build/$::env(ECO_DATABASE)
# the platform has one set of extraction rules, so both corners read the same file
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(ECO_SPEF)
