# Global placement of fossano_onu and scan stitching
read_db $::env(BUILD)/2_pdn.odb
source flow/setup.tcl
set_parasitics
source flow/scan.tcl
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Synthesis buffers out, port buffers in
remove_buffers
buffer_ports -inputs -outputs

# Timing-driven global placement
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# Scan chains
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lappend chains [split $entry :]
}
set report [open $build/reports/scan_chains.txt w]
foreach chain [scan_stitch $chains] {
  puts $report [format "chain %2d  %-8s  %5d flops" {*}$chain]
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

# Constraints complete once the chains exist
estimate_parasitics -placement
check_constraints
connect_supplies
report_worst_slack -max
report_tns

write_db $build/3_global.odb
