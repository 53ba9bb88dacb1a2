# Room for the router around one cell of the ECO database
# On a routed block the router can stop on a pin of an untouched cell that it
# finds no way into among the kept wires (DRT-1231). The wires of every net on
# that cell and on its neighbours are then removed, so that the next router run
# takes them from their guides; a cell that fails again widens the cleared area.
source flow/wire_check.tcl
set stage [eco_stage]
read_db $::env(BUILD)/6_${stage}_grt.odb
set build $::env(BUILD)
set block [ord::get_db_block]
set cell_name $::env(ECO_CELL)
set tries $::env(ECO_TRY)

set inst [$block findInst $cell_name]
if {$inst eq "NULL"} {
  error "eco_clear: no cell $cell_name"
}
set reach [expr {round($tries * $tries * [$block getDbUnitsPerMicron])}]
set box [$inst getBBox]
set x_min [expr {[$box xMin] - $reach}]
set x_max [expr {[$box xMax] + $reach}]
set y_min [expr {[$box yMin] - $reach}]
set y_max [expr {[$box yMax] + $reach}]
set cleared {}
foreach other [$block getInsts] {
  set other_box [$other getBBox]
  if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max || [$other_box yMax] < $y_min || [$other_box yMin] > $y_max} {
    continue
  }
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
}
set file [open $build/reports/${stage}_access.txt a]
puts $file [format "%s try %d: wires of %d nets removed within %.1f um" $cell_name $tries [llength $cleared] [expr {$tries * $tries}]]
close $file
puts "eco_clear: $cell_name try $tries, wires of [llength $cleared] nets removed"
write_db $build/6_${stage}_grt.odb
