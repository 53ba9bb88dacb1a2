# Hold round on the ECO-routed database of fossano_onu
# The first round (flow/eco.tcl) times on the SPEF of the routed database, and
# the timer keeps those routed values on every net that the round changes. On
# r29 the output net of u_us_bqm.wreq_addr_q[3]_reg lost four of its five
# loads to hold buffers and fell from 28.0 fF to 3.4 fF once routed again, so
# two paths from it that the round read at +41.8 ps of hold slack and more
# ended at -5.71 and -8.98 ps at FF (runs/r29.rst). This round reads the
# extraction of the ECO-routed database, on which the flow's timing equalled
# sign-off's on r29 (-8.98, -5.71 and -0.95 ps), and repairs hold once more,
# and setup where the route after the first round left a miss.
# Before the repair the estimator takes placement estimates as its source, so
# that each net the repair changes is estimated again while every other net
# keeps its extracted values; a probe on r29's final database showed both
# (the net above from 1.47 fF of extracted wire to 0.36 fF estimated once its
# loads moved behind a buffer, a net beside it unchanged at 0.24 fF).
source flow/wire_check.tcl
read_db $::env(BUILD)/6_eco.odb
set corners {ss ff}
source flow/setup.tcl
source flow/repair.tcl
source flow/eco_place.tcl
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

read_spef -corner ss $build/6_eco.spef
read_spef -corner ff $build/6_eco.spef
source flow/reports.tcl
report_stage hold_before

# Endpoints under the margins
# The hold margin is the first round's: 10 ps, for the difference between
# this extraction and sign-off's on short paths (runs/r25.rst). Setup is
# repaired here only where it misses outright, to the first round's 5 ps: the
# first round aims at 5 ps on the routed values of the nets it changes, and
# the route after it can lengthen them.
set hold_margin 10.0
set setup_margin 5.0
proc short_endpoints {delay limit file} {
  set short {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    lappend short [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set list [open $file w]
  puts $list [join $short "\n"]
  close $list
  return $short
}
set short [short_endpoints min $hold_margin $build/reports/hold_endpoints.txt]
puts "eco_hold: [llength $short] endpoints under $hold_margin ps of hold slack at SS or FF"
foreach line [lrange $short 0 19] {
  puts "eco_hold:   $line"
}
set late [short_endpoints max 0.0 $build/reports/hold_setup_endpoints.txt]
puts "eco_hold: [llength $late] endpoints under 0 ps of setup slack at SS or FF"
foreach line [lrange $late 0 19] {
  puts "eco_hold:   $line"
}

if {[llength $short] == 0 && [llength $late] == 0} {
  # Nothing to repair: the database goes on as it is, with no route.
  set file [open $build/reports/hold_round.txt w]
  puts $file "repaired 0"
  close $file
  write_db $build/6_hold.odb
  return
}

set before [eco_cells_as_routed $block]
remove_fillers
global_route -start_incremental
# Setup is repaired on the extracted values by sizing and Vt alone. A move
# that reconnects a pin (pin swap, buffering, cloning, buffer removal) leaves
# that pin without its place in the extracted network, and the timer then
# reads no wire to it: on r32 four pin swaps hid a routed wire of 41.5 fF
# (147.6 ps to one sink), the repair read +9.98 ps, and the route that
# followed -28.7 ps, with estimates as the source and without. A resized cell
# keeps its pins, so its nets keep their extracted values.
if {[llength $late] > 0} {
  repair_timing_beside_trees -setup -setup_margin $setup_margin -skip_last_gasp -max_utilization 75 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
}
::est::set_parasitics_src placement
repair_timing_beside_trees -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 75
report_worst_slack -min
report_worst_slack -max

eco_legalize $block $before
set released_count [eco_release_wires $block $before {} $build/reports/hold_nets.txt]
puts "eco_hold: $released_count nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
pin_access
set file [open $build/reports/hold_round.txt w]
puts $file "repaired [expr {[llength $short] + [llength $late]}]"
close $file
write_db $build/6_hold_grt.odb
