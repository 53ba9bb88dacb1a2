# Stage reports: area, slack by clock, worst paths, band density

# Worst slack and total negative slack of the paths that a clock captures
proc clock_slack {clock side} {
  set worst NA
  foreach end [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "NA" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list $worst $total [llength $ends]]
}

# Cell area in a window, against the row area left for cells there
proc window_density {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max($x1, [$box xMin] / double($dbu))}]
    set right [expr {min($x2, [$box xMax] / double($dbu))}]
    set bottom [expr {max($y1, [$box yMin] / double($dbu))}]
    set top [expr {min($y2, [$box yMax] / double($dbu))}]
    if {$right > $left && $top > $bottom} {
      set rows [expr {$rows + ($right - $left) * ($top - $bottom)}]
    }
  }
  return [list $cells $rows]
}

proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file $build/reports/$stage.txt
  set out [open $file w]

  # Area
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set array_top 0.0
  set array_bottom 1e9
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      set array_top [expr {max($array_top, [$box yMax] / double($dbu))}]
      set array_bottom [expr {min($array_bottom, [$box yMin] / double($dbu))}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  puts $out [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.2f%%" \
    $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  # Slack by clock, slow corner
  puts $out [format "%-8s %10s %12s %8s %10s %12s %8s" clock "setup WNS" "setup TNS" paths "hold WNS" "hold TNS" paths]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_slack $clock max] setup_worst setup_total setup_count
    lassign [clock_slack $clock min] hold_worst hold_total hold_count
    puts $out [format "%-8s %10.1f %12.1f %8d %10.1f %12.1f %8d" $clock $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
  }

  # Setup misses by unit, with the worst endpoint of each
  set misses {}
  set worst {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $end endpoint]]
    set unit [lindex [split $pin .] 0]
    set slack [get_property $end slack]
    dict incr misses $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $pin]
    }
  }
  puts $out [format "%-14s %8s %10s  %s" unit misses worst endpoint]
  dict for {unit count} $misses {
    lassign [dict get $worst $unit] slack pin
    puts $out [format "%-14s %8d %10.1f  %s" $unit $count $slack $pin]
  }

  # North band
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  lassign [window_density $core_left $array_top $core_right $core_top] band_cells band_rows
  puts $out [format "north band: cells %.1f um2 on %.1f um2 of rows, density %.1f%%" $band_cells $band_rows [expr {100 * $band_cells / max($band_rows, 1)}]]
  lassign [window_density $core_left $core_bottom $core_right $array_bottom] band_cells band_rows
  puts $out [format "south band: cells %.1f um2 on %.1f um2 of rows, density %.1f%%" $band_cells $band_rows [expr {100 * $band_cells / max($band_rows, 1)}]]
  set worst_window 0.0
  set step 10.0
  for {set x $core_left} {$x < $core_right} {set x [expr {$x + $step}]} {
    lassign [window_density $x $array_top [expr {$x + $step}] $core_top] window_cells window_rows
    if {$window_rows > 0} {
      set worst_window [expr {max($worst_window, $window_cells / $window_rows)}]
    }
  }
  puts $out [format "north band: densest 10 um column %.1f%%" [expr {100 * $worst_window}]]
  close $out

  # Worst paths
  report_checks -path_delay max -group_path_count 3 -format end > $build/reports/${stage}_endpoints.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_worst.txt
  set solver [get_cells -quiet {u_fec_dec.u_solver.*_reg}]
  if {[llength $solver] > 0} {
    report_checks -path_delay max -to $solver -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_solver.txt
  }
  report_design_area
  puts [exec cat $file]
}
