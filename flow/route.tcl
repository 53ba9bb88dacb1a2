# Detailed routing and fill of fossano_onu
read_db $::env(BUILD)/5_1_grt.odb
set corners {ss ff}
source flow/setup.tcl
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed routing
# Fill waits for the routed wires: with the 239,000 fill cells of r15 in place,
# the router needed about 47 GB on eight threads.
# The marker count falls steeply in the first five iterations and then only
# moves between a handful of stubborn spots, which cost r15 eighty minutes
# for nothing, so the router stops after 24 and reports every fifth.
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 24 -or_seed 1 -verbose 1
write_db $build/5_droute.odb

# Fill
# Each Vt takes fillers of its own implant, SLVT too since the clock cells use
# it. r18's first route was lost when fill stopped on DPL-0050 without them,
# so the routed block is saved above before fill.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
write_db $build/5_route.odb
