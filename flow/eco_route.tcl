# Detailed routing of the nets that the timing ECO changed, then fill
source flow/wire_check.tcl
set stage [eco_stage]
read_db $::env(BUILD)/6_${stage}_grt.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Shapes of a routed net
# Wires and patches come back as {layer x1 y1 x2 y2}, vias as {via x y}. A
# point without its own extension extends the wire by half the width. The
# decoder gives no patch offsets in Tcl, so they are read from the wire's
# opcode stream, where a patch is opcode 14 with its four offsets.
foreach {op step} {
  PATH start JUNCTION start SHORT start VWIRE start RULE rule POINT point POINT_EXT point
  VIA via TECH_VIA via RECT patch ITERM pin BTERM pin
} {
  set wire_step([set ::odb::dbWireDecoder_$op]) $step
}

proc wire_shapes {wire} {
  set patches {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set width 0
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $::wire_step($op) {
      start {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
      }
      rule {
        set width [[$decoder getRule] getWidth]
      }
      point {
        if {$op == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$last ne {}} {
          lassign $last x0 y0 ext0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            set low_ext [expr {$x0 <= $x ? $ext0 : $ext}]
            set high_ext [expr {$x0 <= $x ? $ext : $ext0}]
            lappend shapes [list $layer [expr {min($x0, $x) - $low_ext}] [expr {$y - $half}] \
              [expr {max($x0, $x) + $high_ext}] [expr {$y + $half}]]
          } else {
            set low_ext [expr {$y0 <= $y ? $ext0 : $ext}]
            set high_ext [expr {$y0 <= $y ? $ext : $ext0}]
            lappend shapes [list $layer [expr {$x - $half}] [expr {min($y0, $y) - $low_ext}] \
              [expr {$x + $half}] [expr {max($y0, $y) + $high_ext}]]
          }
        }
        set last [list $x $y $ext]
      }
      via {
        if {$op == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $last x y
        lappend shapes [list $via $x $y]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      }
      patch {
        if {$patches eq {}} {
          set patches [wire_patches $wire]
        }
        lassign [lindex $patches 0] dx1 dy1 dx2 dy2
        set patches [lrange $patches 1 end]
        lassign $last x y
        lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

proc shape_sum {shapes} {
  set sum 0
  foreach shape $shapes {
    foreach value [lrange $shape 1 end] {
      incr sum $value
    }
  }
  return [list [llength $shapes] $sum]
}

proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $patches
}

# Kept wiring held fixed
# With ordinary wires on the block the router takes every net as its own and
# works every tile of the die, as for a full route. Each net that kept its
# wires becomes a special net for this run instead, with its shapes copied as
# special wires and its guides removed, so that it stands as a fixed obstacle
# and only the tiles that the unrouted nets cross are worked. A special wire
# takes its centre line from the rectangle, so an odd width is rounded up by
# one unit. The guides of held nets do not come back.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes [wire_shapes $wire]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      set direction $::odb::dbSBox_HORIZONTAL
      if {($y2 - $y1) % 2} {
        incr y2
      }
    } else {
      set direction $::odb::dbSBox_VERTICAL
      if {($x2 - $x1) % 2} {
        incr x2
      }
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
  }
  set kept_guides {}
  foreach guide [$net getGuides] {
    lappend kept_guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
  set saved_guides([$net getName]) $kept_guides
  $wire detach
  $net setSpecial
  lappend held [list $net $wire [shape_sum $shapes]]
}
puts "eco_route: [llength $held] routed nets held as special wiring"

# The access points come from the ECO stage, found on the block without its
# wires as in a full route. A search here would see the held wires as fixed
# obstacles.
detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 24 -or_seed 1 -verbose 1 \
  -no_pin_access

# Held wiring released
# The router removes the wires of special nets when it writes its result,
# which is why each held wire was detached from its net above.
set changed 0
foreach entry $held {
  lassign $entry net wire sum
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    incr changed
    continue
  }
  $wire attach $net
  if {[shape_sum [wire_shapes $wire]] ne $sum} {
    incr changed
  }
}
if {$changed > 0} {
  error "eco_route: $changed held nets came back with other wires"
}
# Guides back for the free round
# The free round runs in a session of its own (flow/eco_free.tcl). A second
# detailed_route in this session kept the router's copy of the design from the
# first call, with the held nets still special, and wrote back no wires for
# them: run r24 lost the wires of all 128,916 held nets that way.
foreach entry $held {
  set net [lindex $entry 0]
  foreach guide $saved_guides([$net getName]) {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}
puts "eco_route: [marker_count $build/reports/${stage}_drc.rpt] markers after the held round"
require_wires $block eco_route
write_db $build/6_${stage}_held.odb
