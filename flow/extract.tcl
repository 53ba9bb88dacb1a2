# Parasitics of the routed fossano_onu, for the timing ECO
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes nothing back. The kit has one set of rules.
# EXTRACT_FROM names the database: 5_route for the first ECO round, 6_eco for
# the hold round; the SPEF takes its name.
set source 5_route
if {[info exists ::env(EXTRACT_FROM)] && $::env(EXTRACT_FROM) ne ""} {
  set source $::env(EXTRACT_FROM)
}
read_db $::env(BUILD)/$source.odb
source flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/$source.spef
