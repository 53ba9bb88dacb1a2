# Timing ECO on the routed database of fossano_onu
read_db $::env(BUILD)/5_route.odb
set corners {ss ff}
source flow/setup.tcl
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Routed parasitics at both corners
read_spef -corner ss $build/5_route.spef
read_spef -corner ff $build/5_route.spef
source flow/reports.tcl
report_stage eco_before

# Cells as routed
# Every cell's master and place are kept, so that the nets of each cell that
# the repair resizes or moves lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair
# Fillers leave for the new and larger cells and return after the repair.
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_last_gasp -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75
set_placement_padding -global -left 0 -right 0
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Fill and detailed routing of what changed
set fillers {}
foreach vt {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
write_db $build/6_eco.odb
