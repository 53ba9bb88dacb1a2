# Global routing of the placed design, for congestion only; no database is written
read_db $::env(BUILD)/3_place.odb
source flow/setup.tcl
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $build/reports/congestion.rpt
report_wire_length -net * -global_route -summary
