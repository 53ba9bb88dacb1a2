# Clock trunk, clock trees and repair of fossano_onu
read_db $::env(BUILD)/3_place.odb
set corners {ss ff}
source flow/setup.tcl
source flow/repair.tcl
source flow/trunk.tcl
source flow/scan_enable.tcl
set_parasitics
read_constraints constraints/${design}_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# Root and regional gates
# The root buffer stands below the clk_core pin in the middle of the north edge.
# The four gates and the head of the ungated branch stand on a 6 um circle
# around it, so the root net reaches each of them over the same short wire. Each
# gate becomes an SLVT ICGx5, because it drives several trunks.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[to_um [[$block getCoreArea] yMax]] - 4.0}]
set core_net [[$block findBTerm clk_core] getNet]
set root_loads [loads_of $core_net]
set root [new_buffer clk_core_root BUFx24_ASAP7_75t_SL $root_x $root_y]
set root_net [new_net clk_core_root_net]
move_loads $root_loads $root_net
[pin_of $root A] connect $core_net
[pin_of $root Y] connect $root_net

# Each enable flop moves next to its gate but stays on the ungated tree. Its
# late edge only moves the enable later in a cycle that has room for it, and
# keeps the flop within the skew of the rest of clk_core. Both leave the
# scan-enable leaf they were placed with for the one nearest their new place.
set heads {}
set angle 180.0
foreach region {fec bqm ungated dsmac usfr} {
  set x [expr {$root_x + 6.0 * cos($angle * acos(-1) / 180.0)}]
  set y [expr {$root_y + 6.0 * sin($angle * acos(-1) / 180.0)}]
  set angle [expr {$angle + 45.0}]
  if {$region eq "ungated"} {
    set head_xy [list $x $y]
    continue
  }
  set gate [$block findInst u_clk_rst.u_gate_$region.u_icg]
  if {$gate eq "NULL"} {
    error "trunk: no gate u_clk_rst.u_gate_$region.u_icg"
  }
  place_near $gate $x $y
  $gate swapMaster [master ICGx5_ASAP7_75t_SL]
  # The inverter between the enable flop and the gate moves with them. Left
  # where placement put it, it sent the fec enable 115 um out and back, and
  # the enable met setup at SS by 13.8 ps after the tree (r16).
  set chain [enable_chain [pin_of $gate ENA]]
  set driver [lindex $chain end]
  place_near $driver $x [expr {$y - 1.5}]
  foreach cell [lrange $chain 0 end-1] {
    place_near $cell $x [expr {$y - 0.75}]
  }
  foreach cell [list $gate $driver] {
    puts "scan_en: [$cell getName] joins [join [enable_rejoin [pin_of $cell SE] scan_en] {, }] um away"
  }
  dict set heads $region [pin_of $gate GCLK]
}

# Ungated branch
set head [new_buffer clk_core_ungated BUFx12f_ASAP7_75t_SL {*}$head_xy]
set branch_net [new_net clk_core_ungated_net]
set loads {}
foreach iterm [loads_of $root_net] {
  set cell [[$iterm getInst] getMaster]
  if {![string match ICG* [$cell getName]]} {
    lappend loads $iterm
  }
}
move_loads $loads $branch_net
[pin_of $head A] connect $root_net
[pin_of $head Y] connect $branch_net
dict set heads ungated [pin_of $head Y]

# Trunks
# Every branch is cut into groups of about 700 sinks by position, and every group
# gets a trunk along an L from the head across and then down to the middle of
# its extent. Every trunk has the same number of stages, the first at the head
# and the others evenly spaced, so that near and far groups differ only by wire.
# The last stage is split into taps: each group is cut again into parts of
# about 350 sinks, and each part gets a tap buffer at its own middle, so that
# the tree below a tap needs two or three levels.
# k-means does not balance the groups. A group of more than half as many
# sinks again is cut once more, because its last stage then drives four or
# more taps over a wide area: one group of 1,211 sinks put its taps 20 ps
# behind the other trunks and set the balance target of all clk_core at
# 350.4 ps on global-route wires.
set stage_length 140.0
set group_size 700
set tap_size 350
set plans {}
set longest 0.0
dict for {region head} $heads {
  set loads [loads_of [$head getNet]]
  set head_xy [iterm_xy $head]
  set groups {}
  foreach members [cluster_loads $loads $group_size] {
    if {[llength $members] > 1.5 * $group_size} {
      lappend groups {*}[cluster_loads $members $group_size]
    } else {
      lappend groups $members
    }
  }
  set index 0
  foreach members $groups {
    lassign [group_centre $members] end_x end_y
    set points [list $head_xy [list $end_x [lindex $head_xy 1]] [list $end_x $end_y]]
    set length [expr {abs($end_x - [lindex $head_xy 0]) + abs($end_y - [lindex $head_xy 1])}]
    set longest [expr {max($longest, $length)}]
    lappend plans [list $region $index $head $points $members $length]
    incr index
  }
}
set stages [expr {1 + max(1, int(ceil($longest / $stage_length)))}]
set tap_nets {}
set taps {}
set trunk_nets {}
set report [open $build/reports/clock_trunk.txt w]
puts $report [format "root at (%.2f, %.2f), %d stages a trunk, the last one at the taps" $root_x $root_y $stages]
foreach plan $plans {
  lassign $plan region side head points members length
  set name clk_core_${region}_$side
  set nets [build_trunk $name $head $points $stages BUFx24_ASAP7_75t_SL]
  foreach net $nets {
    lappend trunk_nets [$net getName]
  }
  puts $report [format "%-8s %-3s %5d sinks, trunk end at (%.2f, %.2f), %.1f um from the head" \
    $region $side [llength $members] {*}[lindex $points end] $length]
  set part 0
  foreach loads [cluster_loads $members $tap_size] {
    lassign [group_centre $loads] tap_x tap_y
    set tap [new_buffer ${name}_tap$part BUFx16f_ASAP7_75t_SL $tap_x $tap_y]
    [pin_of $tap A] connect [lindex $nets end]
    set tap_net [new_net ${name}_tap${part}_net]
    [pin_of $tap Y] connect $tap_net
    move_loads $loads $tap_net
    lappend taps ${name}_tap$part
    lappend tap_nets [$tap_net getName]
    puts $report [format "         tap%d %5d sinks at (%.2f, %.2f)" $part [llength $loads] $tap_x $tap_y]
    incr part
  }
}
close $report
puts [exec cat $build/reports/clock_trunk.txt]

# Trunk wiring
# Trunk nets carry double spacing on M5 to M7 at the layers' own widths. The
# kit's deck refuses a width that is an even multiple of the minimum on these
# layers (M5.W.3 to M7.W.3), and the router could not mend double-width M5 jogs.
create_ndr -name clock_trunk -width {M1:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
foreach name [lsort -unique [concat [$root_net getName] $trunk_nets]] {
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch [get_nets $name]
}

# New cells onto legal sites before the trees are built
connect_supplies
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach name [concat [list clk_core_root clk_core_ungated] [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clk_core_.*_(stage|tap)[0-9]+$}]] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Trees
# The tree builder takes the tap nets of clk_core and the port nets of the
# other three clocks, so the trunk above the taps stays as built.
set other_roots {}
foreach clock {clk_rx clk_tx clk_reg} {
  lappend other_roots [[[$block findBTerm $clock] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tap_nets $other_roots] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Register trees under taps with macros
# Where a tap net reaches a macro clock pin as well as flops, the tree builder
# gives the flops a tree of their own behind a buffer (clkbuf_regs_N_) that has
# that tree's root buffer as its only load. On r26's first tree that level
# added about 17 ps to each of the five such taps, and one of them, bqm_1_tap3,
# came out 13.9 ps later than any other tap and set the balance target for all
# of clk_core (349.1 ps on estimated wires, against 335.2 ps for the next tap).
# The tap drives the register tree's root directly instead.
set dropped 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} {
    continue
  }
  set in_net [[pin_of $inst A] getNet]
  set out_net [[pin_of $inst Y] getNet]
  set loads [loads_of $out_net]
  if {[llength [$out_net getITerms]] != [llength $loads] + 1 || [llength [$out_net getBTerms]] > 0} {
    error "cts: [$inst getName] drives more than buffer and register loads"
  }
  move_loads $loads $in_net
  [pin_of $inst A] disconnect
  [pin_of $inst Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  puts "cts: register tree of [$in_net getName] on the tap itself, [llength $loads] loads"
  incr dropped
}
puts "cts: $dropped register buffers under taps with macros removed"

# Leaves that reach past 30 um are cut at their flops (flow/trunk.tcl).
set report [open $build/reports/clock_leaves.txt w]
split_far_leaves 30.0 $report
close $report
puts [exec cat $build/reports/clock_leaves.txt]
connect_supplies
set_placement_padding -global -left 1 -right 1
detailed_placement

# Propagated clocks from here on
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
write_db $build/4_1_tree.odb

# Global route of the tree
# The placement estimate prices every clock wire as M5, while the trunk runs
# on M5 to M7 and its long legs come out faster once routed, so the taps are
# balanced and the design repaired on global-route parasitics. Congestion does
# not stop the stage here, since the grt stage routes again and checks it.
global_route -congestion_iterations 100 -allow_congestion

# Balance the taps against each other
# No tap that drives macro clock pins takes its latest sink (flop or macro
# clock pin) past 340 ps here, 10 ps under the insertion target, as in the
# late-leaf pass of the ECO stage.
# On r32 the balance gave bqm_4_tap0, whose register tree spreads over the
# bank rows, three buffers for a mean 77 ps early; its flops then came out at
# 329.1 ps of mean and 358.6 ps of latest at SS on sign-off's parasitics, the
# design's only insertion miss (runs/r32.rst), while on this stage's estimate
# its latest flop stood only 13.6 ps over its mean. The same ceiling on every
# tap held back one buffer from taps whose flops lie close together and left
# them 16 to 20 ps under the target, which skew cannot spare (the 80 ps limit
# against 73.0 ps on r32); the report marks the taps with macros with M.
# The target stands 6 ps under the latest tap's mean. On r33 the taps that took
# delay cells came out at sign-off up to 6.5 ps later than this stage's
# target (339.0 ps at SS against 332.5), while the latest tap, which took
# none, came out 3 ps earlier than here (329.5 ps).
set report [open $build/reports/clock_balance.txt w]
set taps [balance_taps $taps BUFx4_ASAP7_75t_SL 25.0 10.0 3 340.0 6.0 $report]
close $report
puts [exec cat $build/reports/clock_balance.txt]
foreach tap $taps {
  [$block findInst $tap] setPlacementStatus FIRM
}
connect_supplies

# Port budgets follow the balanced tree.
read_constraints constraints/${design}_func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair on the built tree
# Setup first, then hold at both corners with a 10 ps margin. The repair runs on
# placement parasitics: after the buffers that the balance put in under global
# routing, repair_timing on global-route parasitics stops on EST-0104
# (inconsistent parasitics state), and the grt stage repairs again on its own
# route.
repair_timing_beside_trees -setup -skip_last_gasp -max_utilization 70
repair_timing_beside_trees -hold -hold_margin 10 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints
connect_supplies

source flow/reports.tcl
report_stage cts

write_db $build/4_cts.odb
