# Picture of the routed clk_core trunk over the floorplan, drawn by the GUI offscreen
read_db $::env(BUILD)/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Macros and the trunk alone
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
  gui::set_display_controls $control visible false
}

# One highlight group a branch: root, then fec, bqm, dsmac, usfr and ungated
set groups {root 0 fec 1 bqm 2 dsmac 3 usfr 4 ungated 5}
set counts {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name eq "clk_core" || $name eq "clk_core_root_net"} {
    set branch root
  } elseif {[regexp {^clk_core_(fec|bqm|dsmac|usfr|ungated)(_[0-9]+_(stage|tap)[0-9]+)?_net$} $name -> branch]} {
  } elseif {[regexp {^u_clk_rst\.gclk_(fec|bqm|dsmac|usfr)$} $name -> branch]} {
  } else {
    continue
  }
  select -type Net -name $name -highlight [dict get $groups $branch]
  dict incr counts $branch
}
gui::clear_selections
dict for {branch count} $counts {
  puts "trunk_image: $branch $count nets"
}
if {[dict size $counts] != 6} {
  error "trunk_image: found the nets of [dict size $counts] of 6 branches"
}
save_image -area $area -width 800 $::env(IMAGE_FILE)
