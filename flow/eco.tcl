# Timing ECO on the routed database of fossano_onu
read_db $::env(BUILD)/5_route.odb
set corners {ss ff}
source flow/setup.tcl
source flow/repair.tcl
source flow/eco_place.tcl
set_parasitics
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc master_of {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no master $name"
  }
  return $found
}

# Routed parasitics at both corners
read_spef -corner ss $build/5_route.spef
read_spef -corner ff $build/5_route.spef
source flow/reports.tcl
report_stage eco_before

# Trunk rule
# A database routed with the earlier trunk rule carries double-width wires on
# M5 to M7, which the kit's deck refuses (an even multiple of the minimum width,
# M5.W.3 and M7.W.3). Every layer of the rule takes its own width again, and each
# net under the rule is routed afresh from its guides.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set retraced {}
if {$trunk_rule ne "NULL"} {
  set narrowed 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
      $layer_rule setWidth [$layer getWidth]
      incr narrowed
    }
  }
  if {$narrowed > 0} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $trunk_rule} {
        lappend retraced [$net getName]
      }
    }
  }
}
puts "eco: [llength $retraced] trunk nets take the corrected rule"

# Cells as routed
# Every cell's master and place are kept, so that the nets of each cell that
# the repair resizes or moves lose their wires and are routed again.
set before [eco_cells_as_routed $block]

# Repair
# Fillers leave for the new and larger cells and return after the repair.
remove_fillers
global_route -start_incremental

# Clock drivers
# Each clock buffer that flow/clock_slew.tcl lists drives a flop clock pin over
# the TT target, and takes the next larger size of its kind.
set larger {
  BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx8
  BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
}
set list [open $build/reports/clock_slew_drivers.txt]
foreach name [split [string trim [read $list]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no clock driver $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt] || ![dict exists $larger $size]} {
    puts "eco: clock driver $name ($master) has no larger size here"
    continue
  }
  $inst swapMaster [master_of [dict get $larger $size]_ASAP7_75t_$vt]
  puts "eco: $name from $master to [[$inst getMaster] getName]"
}
close $list

# Macro clock pins
# Each macro clock pin loads 25 fF. Where the tree left several on one leaf
# buffer, r18 read up to 106.8 ps at TT against the 60 ps target. Every macro
# clock pin that flow/clock_slew.tcl lists gets a buffer of its own, placed
# beside the pin on the macro's pin edge, so that the leaf buffer drives only
# small inputs and the long wire is on the new buffer's input.
set list [open $build/reports/clock_slew_macros.txt]
set count 0
set buffered {}
foreach name [split [string trim [read $list]] "\n"] {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "eco: no single macro clock pin $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pin -location [list $x $y] \
    -buffer_name clkbuf_macro_$count -net_name clk_macro_${count}_net
  puts "eco: $name on its own buffer clkbuf_macro_$count"
  lappend buffered $pin
  incr count
}
close $list
puts "eco: $count macro clock pins on buffers of their own"

# Late leaves
# The tree stage balances its taps on estimated wires. On r25 region bqm came
# out at 356.0 ps of insertion at SS on sign-off's parasitics against the
# 350 ps target, 12.7 ps over the balance target of the taps, while its tap
# means stayed at most 337.7 ps: the latest flops sit on a few leaf buffers
# that are slow for their routed load (runs/r25.rst). Here the wires are
# routed, so each leaf buffer that drives a flop clock pin later than 340 ps
# at SS, 10 ps under the target for the difference between this session's
# extraction and sign-off's, takes the next larger size of its kind, in up to
# two rounds. A buffer keeps its pins, so the routed parasitics still apply.
# A larger buffer also loads its own driver more. On r29 two leaf buffers on
# the register tree of a tap with macros made their latest flop later, from
# 346.9 to 351.4 ps, so every new size is timed again, and a size that made its
# own flops later is taken back and left alone.
set late_target 340.0
set tried {}
for {set round 1} {$round <= 3} {incr round} {
  set latest_of {}
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $latest_of $name] || [dict get $latest_of $name] < $arrival} {
      dict set latest_of $name $arrival
    }
  }
  puts [format "eco: late leaves, round %d: latest flop clock pin %.1f ps at SS" $round $latest]

  set taken_back 0
  dict for {name attempt} $tried {
    lassign $attempt first_master first_latest settled
    if {$settled} {
      continue
    }
    set new_latest [dict get $latest_of $name]
    if {$new_latest > $first_latest} {
      set inst [$block findInst $name]
      set larger_master [[$inst getMaster] getName]
      $inst swapMaster [master_of $first_master]
      puts [format "eco: late leaf driver %s back from %s to %s, latest sink %.1f ps against %.1f ps" \
        $name $larger_master $first_master $new_latest $first_latest]
      dict set tried $name [list $first_master $first_latest 1]
      incr taken_back
    }
  }
  if {$round == 3} {
    break
  }

  set resized 0
  dict for {name arrival} $latest_of {
    if {$arrival <= $late_target || ([dict exists $tried $name] && [lindex [dict get $tried $name] 2])} {
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt] || ![dict exists $larger $size]} {
      puts [format "eco: late leaf driver %s (%s) at %.1f ps has no larger size here" $name $master $arrival]
      continue
    }
    $inst swapMaster [master_of [dict get $larger $size]_ASAP7_75t_$vt]
    dict set tried $name [list $master $arrival 0]
    puts [format "eco: late leaf driver %s from %s to %s, latest sink %.1f ps" $name $master [[$inst getMaster] getName] $arrival]
    incr resized
  }
  if {$resized == 0 && $taken_back == 0} {
    break
  }
}

# Hold guard at the buffered macros
# The new buffers and the leaf nets they split have no routed parasitics in
# this session, so the timer sees their clock arrival early. On r18 the hold
# repair left a bank address input 6 ps short of what the routed wires gave
# (-1.0 ps at FF on the final parasitics). For the repair alone, each buffered
# macro clock pin takes the SDC's hold uncertainty plus 10 ps; the sign-off
# constraints are untouched. An uncertainty on a pin replaces the clock's for
# both checks, so the pins take the SDC's setup uncertainty again as well.
if {$count > 0} {
  set sdc_file [open constraints/${design}_func.sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  foreach check {setup hold} {
    if {![regexp "set_clock_uncertainty -$check (\[0-9.\]+) \\\[get_clocks clk_core\\\]" $sdc_text -> core_$check]} {
      error "eco: no $check uncertainty of clk_core in the SDC"
    }
  }
  set_clock_uncertainty -setup $core_setup $buffered
  set_clock_uncertainty -hold [expr {$core_hold + 10.0}] $buffered
  puts "eco: setup uncertainty $core_setup ps, hold [expr {$core_hold + 10.0}] ps at the buffered macro clock pins during the repair"
}

# Setup margin
# The setup repair stops at zero slack on this session's parasitics. On r22
# that left u_us_framer.scrambler_q[38]_reg/D at -0.0 ps in the final stage and
# at -0.048 ps in sign-off's own extraction, the only miss of its slack check
# (runs/r22.rst). The repair therefore aims 5 ps above zero.
#
# Hold margin
# On r25 this repair brought hold to 5 ps above zero here, and sign-off's
# parasitics read up to 5.4 ps less on short port paths: scan_in[12] to
# u_ds_mac.ds_count[3][28]_reg/SI ended at -0.49 ps at SS, and the worst hold
# at TT and FF at +0.42 and +0.09 ps (runs/r25.rst). The hold repair therefore
# aims 10 ps above zero, and keeps the setup repair's 5 ps where it adds delay.
repair_design -slew_margin 10 -cap_margin 10

# Port drivers
# repair_design passed over one port net of r23 while it repaired those beside
# it: scan_out_10_buffer, a BUFx3 with about 265 um of output wire to its pin,
# stayed at 326.6 ps of slew at SS on these parasitics against the Liberty's
# default_max_transition of 320 ps, and failed sign-off's electrical check at
# 326.7 ps. Every buffer that drives an output port and stands over 90% of
# that limit takes the next larger size of its kind until it is under or has
# no larger size.
set port_slew_target [expr {0.9 * 320.0}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    while {1} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $port_slew_target} {
        break
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt] || ![dict exists $larger $size]} {
        puts [format "eco: port driver %s (%s) at %.1f ps has no larger size here" [$inst getName] $master $slew]
        break
      }
      $inst swapMaster [master_of [dict get $larger $size]_ASAP7_75t_$vt]
      puts [format "eco: port driver %s from %s at %.1f ps to %s" [$inst getName] $master $slew [[$inst getMaster] getName]]
    }
  }
}
repair_timing_beside_trees -setup -setup_margin 5 -skip_last_gasp -max_utilization 75
repair_timing_beside_trees -hold -hold_margin 10 -setup_margin 5 -max_utilization 75

# Legalization of new and resized cells, and their nets' wires removed
eco_legalize $block $before
set released_count [eco_release_wires $block $before $retraced $build/reports/eco_nets.txt]
puts "eco: $released_count nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Access points
# The routing stage holds the kept wires fixed and takes the access points from
# here, found on the block as placed, for new and resized cells as for the rest.
pin_access
write_db $build/6_eco_grt.odb
