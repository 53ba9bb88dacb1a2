# Repair and detailed placement of fossano_onu
read_db $::env(BUILD)/3_global.odb
source flow/setup.tcl
set_parasitics
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Setup repair on placement parasitics
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints

# Reports
source flow/reports.tcl
report_stage place

write_db $build/3_place.odb
