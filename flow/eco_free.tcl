# Free round of the ECO route, then fill
source flow/wire_check.tcl
set stage [eco_stage]
read_db $::env(BUILD)/6_${stage}_held.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Free round
# A held wire over a new pin leaves a short that no iteration of the held round
# can mend (r17 stayed at four). Here every net has its wires and guides back,
# and the router starts again from the markers. A trial on r17's ECO worked
# only the tiles around 28 markers in this round, at 14 GB.
# The router finds its own access points here. With those of the ECO stage
# (-no_pin_access) r26's free round stopped after 20 minutes on DRT-1231 at
# the SE pins of u_us_bqm.head_length_q[0][0]_reg and
# u_us_framer.buffer_mem[1][34]_reg, although the database held a preferred
# access point for both.
set markers [marker_count $build/reports/${stage}_drc.rpt]
puts "eco_free: $markers markers after the held round"
if {$markers > 0} {
  file rename -force $build/reports/${stage}_drc.rpt $build/reports/${stage}_drc_held.rpt
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1
  puts "eco_free: [marker_count $build/reports/${stage}_drc.rpt] markers after the free round"
}
require_wires $block eco_free

# Fill
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
write_db $build/6_${stage}.odb
