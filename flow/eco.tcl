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

# Early register trees
# The tree stage balances its taps on global-route parasitics, and a tap that
# also drives macro clock pins takes no more delay buffers than keep its latest
# sink under a ceiling, since its delay buffers drive the macro pins as well.
# Where the bank clock pins read high on the global route, such a tap keeps
# its flops early (doc/clock_trunk.rst, Choices). Here the wires are routed.
# Every tap whose earliest flop clock pin stands more than early_skew under the
# latest flop or macro clock pin of clk_core at SS takes a chain of delay
# buffers in front of the loads of its fan-out net whose subtrees reach flops
# and no macro clock pin, so that the macro pins keep their arrival. A buffer
# is added at a time and the tap timed again; the chain stops once the
# earliest flop reaches the goal, or before the delay that the last buffer gave
# would take the tap's latest flop past the latest sink less
# early_late_margin, or at early_chain buffers. The chain stands beside the
# fan-out net's driver, so that its own nets are short and the nets without
# routed parasitics in this session are those few microns. early_skew leaves
# 20 ps of the 80 ps skew target for the final extraction and the other
# corners.
set early_skew 60.0
set early_late_margin 5.0
set early_chain 6
set early_step 20.0
set early_cell BUFx4_ASAP7_75t_SL

proc early_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Flop clock pins and macro clock pins below a load pin of the tree
proc early_sinks {iterm} {
  set flops {}
  set macros {}
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $load
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach next [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$next isOutputSignal]} {
          lappend pending $next
        }
      }
    } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend flops $load
    }
  }
  return [list $flops $macros]
}

proc early_span {flops} {
  set earliest 1e9
  set latest 0.0
  foreach iterm $flops {
    set arrival [get_property [early_pin $iterm] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

set clock_latest 0.0
foreach pin [all_registers -clock_pins] {
  set clock_latest [expr {max($clock_latest, [get_property $pin arrival_max_rise])}]
}
set early_goal [expr {$clock_latest - $early_skew}]
set early_limit [expr {$clock_latest - $early_late_margin}]
puts [format "eco: early register trees: latest clock pin %.1f ps at SS, goal for each tap's earliest flop %.1f ps" \
  $clock_latest $early_goal]
set early_added 0
foreach net [$block getNets] {
  if {![regexp {^clk_core_[a-z]+_[0-9]+_tap[0-9]+_net$} [$net getName]]} {
    continue
  }
  set tap [string range [$net getName] 0 end-4]
  # The fan-out net lies behind the balance's delay buffers of the tap.
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match ${tap}_delay* [[[lindex $loads 0] getInst] getName]]} {
      set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    } else {
      break
    }
  }
  set flops {}
  set register_loads {}
  foreach iterm $loads {
    lassign [early_sinks $iterm] below macros
    lappend flops {*}$below
    if {[llength $below] > 0 && [llength $macros] == 0} {
      lappend register_loads $iterm
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  lassign [early_span $flops] earliest latest
  if {$earliest >= $early_goal} {
    continue
  }
  if {[llength $register_loads] == 0} {
    puts [format "eco: early tap %s at %.1f ps has no load that reaches flops alone" $tap $earliest]
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set pins {}
  foreach iterm $register_loads {
    lappend pins [early_pin $iterm]
  }
  set register_flops {}
  foreach iterm $register_loads {
    lappend register_flops {*}[lindex [early_sinks $iterm] 0]
  }
  lassign [early_span $register_flops] first_earliest first_latest
  puts [format "eco: early tap %s: flops %.1f to %.1f ps at SS, %d of %d flops behind %d of %d loads without macro pins" \
    $tap $earliest $latest [llength $register_flops] [llength $flops] [llength $register_loads] [llength $loads]]
  set step $early_step
  set chain_net [$net getName]
  set count 0
  set region_earliest $first_earliest
  set region_latest $first_latest
  while {$count < $early_chain && $region_earliest < $early_goal && $region_latest + $step <= $early_limit} {
    if {$count == 0} {
      set inst [insert_buffer -buffer_cell $early_cell -load_pins $pins \
        -buffer_name ${tap}_early -net_name ${tap}_early_net -location [list $x [expr {$y + 0.27}]]]
    } else {
      set inst [insert_buffer -buffer_cell $early_cell -net $chain_net \
        -buffer_name ${tap}_early -net_name ${tap}_early_net -location [list $x [expr {$y + 0.27 * ($count + 1)}]]]
    }
    set chain_net [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
    incr count
    incr early_added
    lassign [early_span $register_flops] now_earliest now_latest
    set step [expr {max(1.0, $now_earliest - $region_earliest)}]
    puts [format "eco: early tap %s buffer %d (%s): register flops %.1f to %.1f ps, %.1f ps gained" \
      $tap $count [get_full_name $inst] $now_earliest $now_latest $step]
    set region_earliest $now_earliest
    set region_latest $now_latest
  }
  puts [format "eco: early tap %s: %d delay buffers, register flops %.1f to %.1f ps against %.1f to %.1f ps" \
    $tap $count $region_earliest $region_latest $first_earliest $first_latest]
}
puts "eco: $early_added delay buffers in front of early register trees"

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
