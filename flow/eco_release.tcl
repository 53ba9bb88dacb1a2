# Held nets released where the held round of the ECO route left markers
# A held wire that crosses a pin or wire of a new cell leaves a short that the
# held round cannot mend, since it may not move held wires (r26 ended its held
# round with 11 markers, each between a held net and a net of the ECO). The
# free round that used to mend them routes every tile of the die, and on r26
# it stopped on DRT-1231 at two pins that no marker touched. Here each held net
# named in a marker of the held round loses its wires on the ECO's database,
# so that the next held round routes it again from its guides beside the new
# cells.
source flow/wire_check.tcl
set stage [eco_stage]
read_db $::env(BUILD)/6_${stage}_grt.odb
set build $::env(BUILD)
set block [ord::get_db_block]
set report $build/reports/${stage}_drc.rpt

set named {}
set file [open $report]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {![string match "srcs:*" $line]} {
    continue
  }
  foreach source [lrange [split $line " "] 1 end] {
    if {[string match "net:*" $source]} {
      dict set named [string range $source 4 end] 1
    }
  }
}
close $file
if {[dict size $named] == 0} {
  error "eco_release: no net named in the markers of $report"
}

set released {}
foreach name [dict keys $named] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_release: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {[llength [$net getGuides]] == 0} {
      error "eco_release: held net $name has no guides to be routed from"
    }
    odb::dbWire_destroy [$net getWire]
    lappend released $name
  }
}
set file [open $build/reports/${stage}_released.txt a]
puts $file "[marker_count $report] markers, [dict size $named] nets named, wires of [llength $released] held nets removed: [join $released { }]"
close $file
puts "eco_release: [marker_count $report] markers name [dict size $named] nets; wires of [llength $released] held nets removed"
if {[llength $released] == 0} {
  error "eco_release: the markers name no held net, so another held round would not change"
}
write_db $build/6_${stage}_grt.odb
