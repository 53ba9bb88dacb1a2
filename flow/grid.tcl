# Power grid commands, shared by the pdn stage and scripts/regrid.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M1 rails and M2 followpins feed the rows, under M5 and M6 straps. Every M9
# strap is a supply pin over the whole die height, so the M9 pitch sets how far
# any point is from a feed.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.05
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so the mesh lands on the M5 straps through
# stacked vias where they cross. Both M8 straps of a 5.4 um period sit in the gap
# between two M6 pairs (at 2.05 to 3.65 and 4.75 to 6.35 um of the period, with
# the M6 pair at 1.17 to 1.84 um), because a stack that meets an M6 strap of the
# other net is dropped.
# The default via arrays from M6 up break the cut spacing of the deck, so those
# stacks and the M8 to M9 vias get wider cut pitches. A single M6 landing as tall
# as the 1.6 um M8 strap breaks the deck's 640 nm limit on M6 width, so the
# stack is split at M6 into one pad per cut row. At a 128 nm row pitch the pads
# stay 74 nm apart, which clears the 72 nm that the technology LEF asks around
# wide M6.
# The rows draw little current, so a core stack keeps one cut row. Every stack
# costs M6 and M7 area that signal routing needs, and the cut rows go to the
# macros instead.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.128} -split_cuts {M6 0.128} -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The core straps stop at the macro halos, so each macro carries its own M5
# straps, landing on its M4 rails and stacked up to every M8 strap it crosses.
# M6 stays off the macros: its straps of the other net took the place of those
# stacks. The halo is 0.54 um at the top and bottom, half the placement halo,
# so that the core straps still reach the last rail of the rows beside the
# array. At 1.08 um that rail was fed only in the channels between banks.
# The codeword RAM and the descriptor RAMs are 8.36 um wide, and each gets three
# strap pairs with one over the middle of its rails. The 16.72 um banks draw less
# and get two pairs, at a quarter of their width from each side, with six cut
# rows a stack.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 8.36 -offset 4.084
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.128} -split_cuts {M6 0.128} -max_rows 6

define_pdn_grid -name narrow -macro -cells {fakeram7_256x32 fakeregfile_128x64} -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 2.09 -offset 1.994 -number_of_straps 3
add_pdn_connect -grid narrow -layers {M4 M5}
add_pdn_connect -grid narrow -layers {M5 M8} -cut_pitch {0.34 0.128} -split_cuts {M6 0.128}

pdngen

# M7 ends of the stacks
# The kit's generated M7 to M8 via asks no M7 enclosure, so each stack's column
# of V7 cuts stands on an M7 strip exactly as long as the column: the first and
# the last cut have no M7 beyond them on any side, against the deck's 11 nm on
# two opposite sides (V7.M7.EN.1, r22). Each column gets an M7 patch of the cut
# width that runs 11 nm past its end cuts along M7, inside the M8 strap's own
# footprint, before any signal is routed.
proc pad_v7_columns {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m7 [$tech findLayer M7]
  set v7 [$tech findLayer V7]
  set overhang [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set patches {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![string match via7_8_* [$via getName]]} {
          continue
        }
        lassign [$sbox getViaXY] ox oy
        set cuts {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $v7} {
            lappend cuts [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
              [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
          }
        }
        if {[llength $cuts] == 0} {
          error "grid: via [$via getName] without V7 cuts"
        }
        foreach column [lsort -unique [lmap cut $cuts {list [lindex $cut 0] [lindex $cut 2]}]] {
          lassign $column x1 x2
          set ys {}
          foreach cut $cuts {
            if {[lindex $cut 0] == $x1 && [lindex $cut 2] == $x2} {
              lappend ys [lindex $cut 1] [lindex $cut 3]
            }
          }
          lappend patches [list $x1 [expr {[tcl::mathfunc::min {*}$ys] - $overhang}] \
            $x2 [expr {[tcl::mathfunc::max {*}$ys] + $overhang}]]
        }
      }
      foreach patch $patches {
        odb::dbSBox_create $swire $m7 {*}$patch STRIPE
        incr count
      }
    }
  }
  puts "grid: $count V7 columns padded on M7"
  if {$count == 0} {
    error "grid: no M7 to M8 via found to pad"
  }
}
pad_v7_columns
