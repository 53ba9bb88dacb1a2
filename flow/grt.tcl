# Global routing and repair on global-route parasitics of fossano_onu
read_db $::env(BUILD)/4_cts.odb
set corners {ss ff}
source flow/setup.tcl
source flow/repair.tcl
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Layer adjustments
# The low layers carry the cells' pin access, so their capacity is cut hardest
# and the longer nets move up to M4 to M6. With 0.25 on every layer, global
# routing put 47% of M2 in use against 6% of M5 (r16), and the detailed route
# of r15 spent over an hour in its first two iterations.
foreach {layer adjustment} {M2 0.7 M3 0.6 M4 0.5 M5 0.15 M6 0.15 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing
# The stage stops on any overflow, since detailed routing would not converge.
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair on global-route parasitics
# Each repair reroutes only what it touched. Buffer removal stays off: in the
# incremental router it drove one edge's usage below zero (GRT-0228, usage
# 65535 against 3300) at the first move of the frozen netlist's repair.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Each repair move reroutes its nets at once, and the router then works on any
# overflow on the whole grid for as many rounds as the last call set (50 by
# default). In r20's first try the hold repair ran for over 50 minutes, and
# every stack sample found the router in those rounds, once per hold buffer.
# The moves here take five rounds; the closing call below has the full count
# and the stage still stops on any overflow left.
global_route -start_incremental -congestion_iterations 5
repair_design
repair_timing_beside_trees -setup -skip_last_gasp -skip_buffer_removal -max_utilization 72
repair_timing_beside_trees -hold -hold_margin 10 -max_utilization 72
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $build/reports/congestion_incremental.rpt
estimate_parasitics -global_routing
check_constraints

# Antennas
# The kit's technology LEF states no antenna rules, so this finds nothing; it
# stays in the stage so that a LEF with rules is honoured.
repair_antennas
check_antennas

source flow/reports.tcl
report_stage grt
write_db $build/5_1_grt.odb
