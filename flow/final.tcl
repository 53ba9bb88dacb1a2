# Final database of fossano_onu: checks after routing, then the views that sign-off reads
set source 5_route
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
  set source $::env(FINAL_FROM)
}
read_db $::env(BUILD)/$source.odb
set corners {ss ff}
source flow/setup.tcl
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc

# Checks on the routed database
check_placement -verbose
check_antennas
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted wires, for the stage report only
# The database and the DEF are written first, because extraction drops the
# router's patches. Sign-off extracts again for itself at each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef
source flow/reports.tcl
report_stage route
