# Floorplan of fossano_onu: outline, macro array, taps, blockages and pins
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $kit/lef/$macro.lef
}
source flow/setup.tcl
read_verilog $build/synth/$design.v
link_design $design
set_parasitics

# Scan flops
source flow/scan.tcl
puts "scan: [scan_swap_flops] flops swapped to SDFH"
read_constraints constraints/${design}_func.sdc

# Areas of the netlist
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}

# Outline
# The outline is fixed with the RTL (runs/freeze.rst): a core of 699 rows of
# 5,592 sites, which holds the netlist's cells and macros at 54% in a 1.6:1
# rectangle. It is not derived from the netlist's area, because a synthesis
# with a few um2 more cells would move it by a site or a row. The margins keep
# the same ratio, so the die is 1.6:1 as well, and leave room for the pins.
set core_rows 699
set core_sites 5592
set aspect 1.6
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set margin_y [expr {4 * $row_height}]
set margin_x [snap [expr {$margin_y * $aspect}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit/openRoad/make_tracks.tcl

# Macro array
# Banks stand in two rows of eight. Each pair faces a pin channel, the west bank
# mirrored about y, and the lower row is mirrored about x, so every bank clock pin
# sits on the array's outer north or south edge. The descriptor RAMs form a column
# at the west end with their pins toward the queue manager, and the codeword RAM
# closes the east end, top aligned, with its pins toward the decoder.
proc masters_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [masters_of fakeram_256x64]
set descriptors [masters_of fakeram7_256x32]
set codewords [masters_of fakeregfile_128x64]
if {[llength $banks] != 16 || [llength $descriptors] != 2 || [llength $codewords] != 1} {
  error "floorplan: expected 16 banks, 2 descriptor RAMs and 1 codeword RAM, found [llength $banks], [llength $descriptors], [llength $codewords]"
}
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set descriptor_master [$db findMaster fakeram7_256x32]
set descriptor_width [expr {[$descriptor_master getWidth] / double($dbu)}]
set codeword_master [$db findMaster fakeregfile_128x64]
set codeword_width [expr {[$codeword_master getWidth] / double($dbu)}]
set codeword_height [expr {[$codeword_master getHeight] / double($dbu)}]
set channel [snap 10.0 $site_width]
set halo [expr {4 * $row_height}]

# Macro rows
# A macro sits on a placement row and has its M4 pins on M4 tracks, which
# place_macro would otherwise enforce by moving it off the row grid. We step row
# by row from the wanted height, up or down, to the first place where both hold.
set m4_tracks [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
proc aligned_y {wanted orient master direction} {
  global dbu track_origin track_pitch margin_y row_height
  set offset [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set offset [expr {min($offset, ([$box yMin] + [$box yMax]) / 2)}]
      }
    }
  }
  set row [expr {round($row_height * $dbu)}]
  set bottom [expr {round($margin_y * $dbu)}]
  set steps [expr {($wanted * $dbu - $bottom) / $row}]
  set y [expr {$bottom + $row * int($direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6))}]
  for {set tries 0} {$tries < 64} {incr tries} {
    set pin_y [expr {$orient in {R0 MY} ? $y + $offset : $y + [$master getHeight] - $offset}]
    if {($pin_y - $track_origin) % $track_pitch == 0} {
      return [expr {$y / double($dbu)}]
    }
    incr y [expr {$direction * $row}]
  }
  error "floorplan: no row puts [$master getName] pins on the M4 tracks"
}
proc site_ceil {value} {
  global margin_x site_width
  return [expr {$margin_x + ceil(($value - $margin_x) / $site_width - 1e-6) * $site_width}]
}
set array_width [expr {$descriptor_width + 8 * $bank_width + 4 * $channel + $codeword_width + 10 * $site_width}]
set array_height [expr {2 * $bank_height + 2 * $row_height}]

# Bands
# Downstream units (decoder, MAC, MPCP, register bridge, clock root, receive PCS)
# take the north band and upstream units (queue manager, framer, transmit PCS) the
# south band. The free height is split in proportion to their synthesized area.
set north_units {u_fec_dec u_ds_mac u_mpcp u_reg_bridge u_clk_rst u_rx_pcs}
set south_units {u_us_bqm u_us_framer u_tx_pcs}
set north_area 0.0
set south_area 0.0
dict for {unit area} $unit_area {
  if {$unit in $north_units} {
    set north_area [expr {$north_area + $area}]
  } elseif {$unit in $south_units} {
    set south_area [expr {$south_area + $area}]
  }
}
set free_height [expr {$core_height - $array_height - 2 * $halo}]
set south_band [expr {$free_height * $south_area / ($north_area + $south_area)}]
set array_x [site_ceil [expr {$margin_x + ($core_width - $array_width) / 2}]]
set array_y [aligned_y [expr {$margin_y + $south_band + $halo}] MX $bank_master 1]
set upper_y [aligned_y [expr {$array_y + $bank_height}] R0 $bank_master 1]

# Descriptor column
set x $array_x
place_macro -macro_name [lindex $descriptors 0] -location [list $x $upper_y] -orientation R0
place_macro -macro_name [lindex $descriptors 1] -location [list $x $array_y] -orientation MX
set x [site_ceil [expr {$x + $descriptor_width}]]

# Bank pairs and their channels
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {2 * $pair}]
  set east [expr {2 * $pair + 1}]
  place_macro -macro_name [lindex $banks $west] -location [list $x $upper_y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {$west + 8}]] -location [list $x $array_y] -orientation R180
  set channel_x [site_ceil [expr {$x + $bank_width}]]
  set x [expr {$channel_x + $channel}]
  lappend channels [list $channel_x $x]
  place_macro -macro_name [lindex $banks $east] -location [list $x $upper_y] -orientation R0
  place_macro -macro_name [lindex $banks [expr {$east + 8}]] -location [list $x $array_y] -orientation MX
  set x [site_ceil [expr {$x + $bank_width}]]
}

# Codeword RAM
set array_top [expr {$upper_y + $bank_height}]
set codeword_y [aligned_y [expr {$array_top - $codeword_height}] MY $codeword_master -1]
place_macro -macro_name [lindex $codewords 0] -location [list $x $codeword_y] -orientation MY
set array_east [expr {$x + $codeword_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
set north_band [expr {$margin_y + $core_height - $array_top - $halo}]
set south_band [expr {$array_y - $margin_y - $halo}]

# Rows and taps
# Rows are cut one halo around each macro, which keeps cells off the macro pins.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Channel mouths
# Soft blockages keep logic out of the ends of the pin channels, where the bank
# clock pins, the trunk and the channel wiring leave the array.
set mouth [expr {20 * $row_height}]
foreach span $channels {
  lassign $span left right
  foreach {bottom top} [list $array_top [expr {$array_top + $mouth}] [expr {$array_y - $mouth}] $array_y] {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# Pins
# UNI on the west edge, SerDes on the east edge, the rest on the north edge. The
# downstream halves sit above the array centre, the upstream halves below it.
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}
set centre_y [expr {($array_y + $array_top) / 2}]
set_io_pin_constraint -pin_names [ports_like {uni_ds_*}] -region [format "left:%.3f-%.3f" $centre_y $die_height]
set_io_pin_constraint -pin_names [ports_like {uni_us_*}] -region [format "left:0-%.3f" $centre_y]
set_io_pin_constraint -pin_names [ports_like {sd_rx_* clk_rx rst_rx_n}] -region [format "right:%.3f-%.3f" $centre_y $die_height]
set_io_pin_constraint -pin_names [ports_like {sd_tx_* clk_tx rst_tx_n}] -region [format "right:0-%.3f" $centre_y]
set_io_pin_constraint -pin_names [ports_like {reg_* clk_reg rst_core_n rst_reg_n test_mode scan_*}] -region "top:*"

# The core clock enters at the middle of the north edge, above the clock root,
# on the M5 track nearest the middle.
set m5_tracks [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]
set m5_origin [expr {[lindex $m5_tracks 0] / double($dbu)}]
set m5_pitch [expr {([lindex $m5_tracks 1] - [lindex $m5_tracks 0]) / double($dbu)}]
set clock_x [expr {$m5_origin + round(($die_width / 2 - $m5_origin) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.48} -force_to_die_boundary

# A quick placement without pins gives the pin placer its net positions. The
# cells are then taken off again, so that placement starts from the floorplan.
global_placement -skip_io -density 0.6
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus NONE
  }
}

# Report
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "array %.3f x %.3f um at (%.3f, %.3f), north band %.3f um, south band %.3f um, channel %.3f um, halo %.3f um" \
  [expr {$array_east - $array_x}] [expr {$array_top - $array_y}] $array_x $array_y $north_band $south_band $channel $halo]
puts $report [format "north units %.1f um2, south units %.1f um2" $north_area $south_area]
dict for {unit area} $unit_area {
  if {[string match u_* $unit]} {
    puts $report [format "  %-16s %10.1f um2" $unit $area]
  }
}
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/1_floorplan.odb
