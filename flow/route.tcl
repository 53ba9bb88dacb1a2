# Fill and detailed routing of fossano_onu
read_db $::env(BUILD)/5_1_grt.odb
set corners {ss ff}
source flow/setup.tcl
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill before detailed routing
# Fillers and decaps go in now, so the router sees them and routes clean
# around their rails. Each Vt takes fillers of its own implant.
set fillers {}
foreach vt {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
write_db $build/5_2_fill.odb

# Detailed routing
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -or_seed 1 -verbose 1
write_db $build/5_route.odb
