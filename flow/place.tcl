# Repair and detailed placement of fossano_onu
read_db $::env(BUILD)/3_global.odb
source flow/setup.tcl
set_parasitics
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Ties
# Synthesis leaves one tie cell of each kind for the whole design, so every
# constant load gets its own tie before the repair could buffer those nets.
estimate_parasitics -placement
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Electrical repair
# Case analysis holds scan_en and test_mode, and the repair passes over constant
# nets, although scan_en reaches every flop. Both get a port buffer and are
# released for the repair, then held again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] -buffer_name ${port}_buffer
}
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
connect_supplies

# Reports
source flow/reports.tcl
report_stage place

write_db $build/3_place.odb
