# Final database of fossano_onu: checks after routing, then the views that sign-off reads
read_db $::env(BUILD)/5_route.odb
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

# Timing on global-route estimates, for the stage report only
# Sign-off extracts the routed wires itself at each corner.
estimate_parasitics -global_routing
source flow/reports.tcl
report_stage route

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
