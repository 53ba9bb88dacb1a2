# Planned clk_core trunk: root buffer, regional gates and buffered trunks to tap nets

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "trunk: no master $name"
  }
  return $found
}

# Place a cell with its lower left corner on the nearest site of the row below
# the point; legalization later moves it by a site or two at most.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set px [expr {max([$core xMin], min([$core xMax] - $width, [um $x]))}]
  set py [expr {max([$core yMin], min([$core yMax] - $row_height, [um $y]))}]
  set px [expr {[$core xMin] + (($px - [$core xMin]) / $site_width) * $site_width}]
  set py [expr {[$core yMin] + (($py - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc new_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  place_near $inst $x $y
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "trunk: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_xy {iterm} {
  return [inst_xy [$iterm getInst]]
}

# Chain of buffers from a driver pin towards the centre of a group. The first
# stage stands at the driver, so that the gate only drives short wires to its
# trunks, and the others are evenly spaced along a path of corner points. The
# last of the given stages is left out: it is the group's taps, which the caller
# places at the centres of their own groups. Returns the nets of the chain; the
# last one drives the taps.
proc build_trunk {name driver points stages master_name} {
  set total 0.0
  set legs {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend legs [list $x1 $y1 $x2 $y2 $length]
    set total [expr {$total + $length}]
  }
  set net [$driver getNet]
  set trunk_nets [list $net]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set distance [expr {min(1.5, $total) + ($total - min(1.5, $total)) * ($stage - 1) / double($stages - 1)}]
    set x [lindex $points end 0]
    set y [lindex $points end 1]
    foreach leg $legs {
      lassign $leg x1 y1 x2 y2 length
      if {$distance <= $length} {
        set f [expr {$length > 0 ? $distance / $length : 0.0}]
        set x [expr {$x1 + ($x2 - $x1) * $f}]
        set y [expr {$y1 + ($y2 - $y1) * $f}]
        break
      }
      set distance [expr {$distance - $length}]
    }
    set buffer [new_buffer ${name}_stage$stage $master_name $x $y]
    [pin_of $buffer A] connect $net
    set net [new_net ${name}_stage${stage}_net]
    [pin_of $buffer Y] connect $net
    lappend trunk_nets $net
  }
  return $trunk_nets
}

# Move loads onto another net
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# A point inside a macro (with a margin) moves up or down out of the macro
# column to the nearer free row, because no buffer can stand there.
proc clear_of_macros {x y} {
  set margin 2.0
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [to_um [$box xMin]] - $margin && $x < [to_um [$box xMax]] + $margin} {
      lappend boxes [list [expr {[to_um [$box yMin]] - $margin}] [expr {[to_um [$box yMax]] + $margin}]]
    }
  }
  set candidates {}
  foreach direction {1 -1} {
    set candidate $y
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $boxes {
        lassign $box y1 y2
        if {$candidate > $y1 && $candidate < $y2} {
          set candidate [expr {$direction > 0 ? $y2 : $y1}]
          set moved 1
        }
      }
    }
    lappend candidates $candidate
  }
  lassign $candidates up down
  return [list $x [expr {$up - $y <= $y - $down ? $up : $down}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Loads of a branch in groups of about the given size, by k-means on their
# positions. The first centres are quantiles along the longer side of the
# branch, which keeps the result the same from run to run.
proc cluster_loads {loads size} {
  set count [expr {max(1, int(ceil([llength $loads] / double($size))))}]
  set points {}
  foreach iterm $loads {
    lappend points [iterm_xy $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $points [lindex $order [expr {int(([llength $order] - 1) * ($i + 0.5) / $count)}]]]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    array unset members
    array unset sum_x
    array unset sum_y
    for {set i 0} {$i < $count} {incr i} {
      set members($i) {}
      set sum_x($i) 0.0
      set sum_y($i) 0.0
    }
    set index 0
    foreach x $xs y $ys {
      set best 0
      set best_distance 1e18
      set i 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      lappend members($best) $index
      set sum_x($best) [expr {$sum_x($best) + $x}]
      set sum_y($best) [expr {$sum_y($best) + $y}]
      incr index
    }
    set next {}
    for {set i 0} {$i < $count} {incr i} {
      set size [llength $members($i)]
      lappend next [expr {$size > 0 ? [list [expr {$sum_x($i) / $size}] [expr {$sum_y($i) / $size}]] : [lindex $centres $i]}]
    }
    if {$next eq $centres} {
      break
    }
    set centres $next
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    if {[llength $members($i)] > 0} {
      lappend groups [lmap j $members($i) {lindex $loads $j}]
    }
  }
  return $groups
}

proc group_centre {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [clear_of_macros [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The flop behind a gate enable, through at most one inverter or buffer, since
# the scan flops have only an inverted output
proc enable_flop {enable_pin} {
  return [lindex [enable_chain $enable_pin] end]
}

# Cells from a gate enable back to its flop, the flop last
proc enable_chain {enable_pin} {
  set pin $enable_pin
  set chain {}
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "trunk: no driver on [[$pin getNet] getName]"
    }
    set cell [[$driver getMaster] getName]
    lappend chain $driver
    if {[regexp {^(SDF|DFF)} $cell]} {
      return $chain
    }
    if {![regexp {^(INV|BUF)} $cell]} {
      break
    }
    set pin [pin_of $driver A]
  }
  error "trunk: the gate enable [[$enable_pin getNet] getName] does not come from a flop"
}

# Flop and macro clock pins below a net, through the buffers of its tree
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Latest rising arrival at the flop and macro clock pins of a list, in ps
proc latest_arrival {sinks} {
  set latest 0.0
  foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Mean latest rising arrival at the flop clock pins of a list, in ps
proc mean_arrival {sinks} {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$total / $count}]
}

# Balance the taps of the trunk
# The latest tap of the first measurement, less the margin, sets the target.
# Each round puts delay buffers in front of the taps that are early by more
# than the tolerance, as many as the delay of one buffer at that tap fits into
# the deficit without passing the target. The delay of one buffer starts from
# an estimate and is then taken from what the previous round gained at the same
# tap. Arrivals are read on global-route parasitics, and the router takes the
# new buffers in incremental mode, so the caller must have routed the design
# first.
# A tap that also drives macro clock pins takes no more buffers than keep its
# latest sink, flop or macro clock pin, at or under the ceiling: the mean sets
# the count, but the insertion target binds the latest sink, and the sinks of
# such a tap spread over the bank rows and come out later after routing than
# the estimate here.
proc balance_taps {taps buffer step tolerance rounds ceiling margin report} {
  set block [ord::get_db_block]
  set target ""
  set steps {}
  set before {}
  set counts {}
  set macro_taps {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -global_routing
    set means {}
    set latests {}
    foreach tap $taps {
      set net [[[$block findInst $tap] getFirstOutput] getNet]
      set sinks [tree_sinks $net]
      dict set means $tap [mean_arrival $sinks]
      dict set latests $tap [latest_arrival $sinks]
      if {$round == 1} {
        set has_macro 0
        foreach iterm $sinks {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            set has_macro 1
          }
        }
        lappend macro_taps $has_macro
      }
    }
    if {$target eq ""} {
      set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $margin}]
      puts $report [format "target %.1f ps" $target]
    }
    set added 0
    set next {}
    set swaps {}
    set index 0
    global_route -start_incremental
    foreach tap $taps {
      set mean [dict get $means $tap]
      set tap_step [expr {[dict exists $steps $index] ? [dict get $steps $index] : $step}]
      if {[dict exists $counts $index] && [dict get $counts $index] > 0} {
        set gained [expr {($mean - [dict get $before $index]) / [dict get $counts $index]}]
        if {$gained > 3.0} {
          set tap_step $gained
        }
      }
      dict set steps $index $tap_step
      dict set before $index $mean
      set deficit [expr {$target - $mean}]
      set latest [dict get $latests $tap]
      set count 0
      set capped ""
      if {$deficit > $tolerance && $round <= $rounds} {
        set count [expr {int(($deficit + 0.3 * $tap_step) / $tap_step)}]
        set room [expr {max(0, int(($ceiling - $latest) / $tap_step))}]
        if {[lindex $macro_taps $index] && $count > $room} {
          set capped [format "  (%d by the mean, latest sink %.1f ps)" $count $latest]
          set count $room
        }
      }
      # A delay buffer drives all of its tap's loads, and on a tap with
      # macros one buffer can give far more than the step (37.1 ps for 25 on
      # r33's bqm_6_tap0, whose latest flop then stood at 347.1 ps). Where
      # such a tap's latest sink has passed the ceiling, its last delay
      # buffer takes the next size, and the next round reads it again. The
      # swaps wait until the round's buffers are in: a swap leaves the
      # estimated parasitics stale, and the next insert_buffer then stops
      # with EST-0104.
      if {$count == 0 && $round <= $rounds && [lindex $macro_taps $index] && $latest > $ceiling
          && [string match *_delay* $tap]} {
        set inst [$block findInst $tap]
        set master [[$inst getMaster] getName]
        set sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
        set at [lsearch -exact $sizes $master]
        if {$at >= 0 && $at < [llength $sizes] - 1} {
          set larger [lindex $sizes [expr {$at + 1}]]
          lappend swaps [list $inst $larger]
          set capped [format "  (latest sink over %.1f ps: %s to %s)" $ceiling $master $larger]
          incr added
        }
      }
      dict set counts $index $count
      puts $report [format "round %d  %-36s %s mean %6.1f ps  latest %6.1f ps  early by %5.1f ps  %d buffers of %.1f ps%s" \
        $round [lindex $taps $index] [expr {[lindex $macro_taps $index] ? "M" : " "}] $mean $latest $deficit $count \
        $tap_step $capped]
      set driver $tap
      lassign [inst_xy [$block findInst $tap]] x y
      for {set i 1} {$i <= $count} {incr i} {
        set net [[[$block findInst $driver] getFirstOutput] getNet]
        set inst [insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name ${tap}_delay \
          -net_name ${tap}_delay_net -location [list $x [expr {$y + 0.27 * $i}]]]
        set driver [get_full_name $inst]
        incr added
      }
      lappend next $driver
      incr index
    }
    set taps $next
    foreach swap $swaps {
      lassign $swap inst larger
      $inst swapMaster [[ord::get_db] findMaster $larger]
    }
    if {$added > 0} {
      detailed_placement
    }
    global_route -end_incremental -allow_congestion
    if {$added == 0} {
      break
    }
  }
  return $taps
}

# Sinks of a list of load pins in groups whose bounding box measures at most
# the given half perimeter, by merging the two groups whose merged box is the
# smallest until no merge fits. Returns the groups, largest first.
proc compact_groups {loads limit} {
  set groups {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend groups [list [list $iterm] $x $y $x $y]
  }
  while {[llength $groups] > 1} {
    set best ""
    set best_size 1e18
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] - ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $j] - bx1 by1 bx2 by2
        set size [expr {max($ax2, $bx2) - min($ax1, $bx1) + max($ay2, $by2) - min($ay1, $by1)}]
        if {$size < $best_size} {
          set best_size $size
          set best [list $i $j]
        }
      }
    }
    if {$best_size > $limit} {
      break
    }
    lassign $best i j
    lassign [lindex $groups $i] a ax1 ay1 ax2 ay2
    lassign [lindex $groups $j] b bx1 by1 bx2 by2
    set merged [list [concat $a $b] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
      [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  set sorted [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}}}} $groups]
  return [lmap group $sorted {lindex $group 0}]
}

# Leaf nets of the clock trees that reach far
# The tree builder places each buffer at a point of its own topology and
# legalization can push it further, so a leaf buffer may stand tens of um from
# the flops it drives, when these sit in the channels between macros (r22: three
# leaves of tap bqm_4, 69 to 83 um, 79 ps of clock slew at TT). A leaf whose
# farthest flop lies more than `reach` um (Manhattan) away has its flops cut
# into groups of at most `reach` um half perimeter. The buffer moves to the
# middle of the largest group, and each other group gets a copy of the buffer
# fed from the same net, so that every flop keeps its number of levels. Leaves
# that drive a buffer or a macro are left as they are.
proc split_far_leaves {reach report} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$load_master getName]]} {
        set leaf 0
        break
      }
      lappend loads $iterm
    }
    if {!$leaf || $driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] eq "FIRM"} {
      continue
    }
    lassign [inst_xy $buffer] dx dy
    set far 0.0
    foreach iterm $loads {
      lassign [iterm_xy $iterm] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far <= $reach} {
      continue
    }
    set input_net [[pin_of $buffer A] getNet]
    set groups [compact_groups $loads $reach]
    lassign [group_centre [lindex $groups 0]] x y
    place_near $buffer $x $y
    puts $report [format "%-52s %3d sinks, %5.1f um: %s to (%.1f, %.1f) with %d" \
      [$net getName] [llength $loads] $far [$buffer getName] $x $y [llength [lindex $groups 0]]]
    set part 1
    foreach group [lrange $groups 1 end] {
      lassign [group_centre $group] x y
      set name [$buffer getName]_near$part
      set copy [new_buffer $name [[$buffer getMaster] getName] $x $y]
      [pin_of $copy A] connect $input_net
      set copy_net [new_net [$net getName]_near$part]
      [pin_of $copy Y] connect $copy_net
      move_loads $group $copy_net
      puts $report [format "%-52s %3s        %s at (%.1f, %.1f) with %d" "" "" $name $x $y [llength $group]]
      incr part
    }
    incr count
  }
  puts $report "$count leaf nets split or moved"
  return $count
}
