# Placement and wire release of an ECO round on a routed database
# Both ECO rounds (flow/eco.tcl and flow/eco_hold.tcl) record every cell as
# routed before they edit, legalize only the cells that they added or changed,
# and remove the wires of every net on such a cell, so that the incremental
# router routes exactly those nets again.

# Master, place and orientation of every cell, by name
proc eco_cells_as_routed {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Legalization of new and resized cells
# Every other cell is locked, so that only new and resized cells move, and they
# keep a free site on each side.
proc eco_legalize {block routed} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -global -left 0 -right 0
}

# Wires removed from each net on a new, resized or moved cell and from each
# net named in extra, whose names go to the list file; returns their count.
proc eco_release_wires {block routed extra list_file} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $routed $name] || [dict get $routed $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach name $extra {
    dict set touched $name [$block findNet $name]
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set list [open $list_file w]
  puts $list [join [lsort [dict keys $touched]] "\n"]
  close $list
  return [dict size $touched]
}
