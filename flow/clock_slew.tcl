# Clock pin slew of the routed fossano_onu at the typical corner
# Sign-off holds every flop clock pin to 60 ps at TT. The ECO runs at SS and FF,
# so this session loads TT alone, finds the flop clock pins over a 55 ps target
# on the routed wires, and lists their drivers for the ECO to upsize. Macro
# clock pins over the same target are listed by name, and the ECO gives each a
# buffer of its own.
read_db $::env(BUILD)/5_route.odb
set corners tt
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
read_spef $build/5_route.spef

set target 55.0
set drivers {}
set worst 0.0
set report [open $build/reports/clock_slew.txt w]
set macro_worst 0.0
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set macro_worst [expr {max($macro_worst, $slew)}]
    if {$slew > $target} {
      puts $report [format "%-60s %6.1f ps  macro clock pin" [get_full_name $pin] $slew]
      lappend macro_pins [get_full_name $pin]
    }
    continue
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $target} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_name [get_full_name [get_cells -of_objects $driver]]
    puts $report [format "%-60s %6.1f ps  driver %s" [get_full_name $pin] $slew $driver_name]
    dict set drivers $driver_name 1
  }
}
close $report
set list [open $build/reports/clock_slew_drivers.txt w]
foreach name [dict keys $drivers] {
  puts $list $name
}
close $list
set list [open $build/reports/clock_slew_macros.txt w]
foreach name $macro_pins {
  puts $list $name
}
close $list
puts [format "clock_slew: worst flop clock pin slew %.1f ps at TT, %d drivers over %.0f ps; macro clock pins up to %.1f ps, %d over" \
  $worst [dict size $drivers] $target $macro_worst [llength $macro_pins]]
