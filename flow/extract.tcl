# Parasitics of the routed fossano_onu, for the timing ECO
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes nothing back. The kit has one set of rules.
read_db $::env(BUILD)/5_route.odb
source flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/5_route.spef
