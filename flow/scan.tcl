# Scan insertion by odb: flop swap before the floorplan, chains after global placement
# The kit's scan_replace crashes on asap7, so both steps edit the database directly.

# Swap every DFFHQN for the SDFH of the same drive and Vt
# SDFH has the same QN polarity as DFFHQN while SE is low, so the function is unchanged.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Centre of an instance in microns
proc scan_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The one flop whose D a flop's QN reaches through buffers and inverters
proc scan_next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set load [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# Net on an instance pin, made if the pin is open
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A buffer between a scan port and the chain, placed beside the chain's flop
proc scan_port_buffer {name inst} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove the chain of ties and buffers that drove a net which has lost its loads
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} {
      return
    }
    set net [lindex $inputs 0]
  }
}

# Drive a scan output from a chain's last flop
# The port keeps the output buffer that buffer_ports gave it, whose input moves
# from the constant to the flop. Synthesis names the shared constant net after
# the first port it drove, so that net is renamed, or the written netlist would
# drive the port twice.
proc scan_drive_port {bterm inst} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set buffer ""
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq ""} {
    set buffer [scan_port_buffer "[string map {\[ _ \] {}} [$bterm getName]]_buffer" $inst]
    set old $port_net
    $bterm disconnect
    set port_net [odb::dbNet_create $block "[string map {\[ _ \] {}} [$bterm getName]]_port"]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
  } else {
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [scan_pin_net $inst QN]
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && [llength [$named getBTerms]] == 0} {
    $named rename "[string map {\[ _ \] {}} [$named getName]]_released"
  }
  scan_prune $old
}

# Net that a scan input drives, through a buffer of its own
proc scan_input_net {bterm inst} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "[string map {\[ _ \] {}} [$bterm getName]]_port"]
    $bterm connect $port_net
  }
  set buffer [scan_port_buffer "[string map {\[ _ \] {}} [$bterm getName]]_buffer" $inst]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "[string map {\[ _ \] {}} [$bterm getName]]_chain"]
  [$buffer findITerm Y] connect $net
  return $net
}

# Stitch the chains by placement
# chains is a list of {clock count}; chain numbers follow that order. Each clock's
# flops are cut into vertical strips of equal count, and each strip is walked down
# its west half and back up its east half, so both ends lie toward the north edge.
# A synchronizer's first stage is always followed by its own second stage, so no
# chain ends on it and its output feeds nothing but the next flop.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    dict lappend flops $clock $inst
  }

  set chain 0
  set report {}
  foreach {clock count} [concat {*}$chains] {
    if {![dict exists $flops $clock]} {
      error "scan: no scan flops on $clock"
    }
    set members [dict get $flops $clock]
    dict unset flops $clock

    # Synchronizer pairs travel as one unit
    set units {}
    set paired {}
    foreach inst $members {
      if {[regexp {sync_q1(\[[0-9]+\])?_reg$} [$inst getName]]} {
        set partner [scan_next_stage $inst]
        if {$partner eq ""} {
          error "scan: no second stage behind [$inst getName]"
        }
        lappend units [list {*}[scan_centre $inst] [list $inst $partner]]
        dict set paired [$inst getName] 1
        dict set paired [$partner getName] 1
      }
    }
    foreach inst $members {
      if {![dict exists $paired [$inst getName]]} {
        lappend units [list {*}[scan_centre $inst] [list $inst]]
      }
    }

    # Strips of equal flop count
    set units [lsort -real -index 0 $units]
    set total [llength $members]
    set strip {}
    set strips {}
    set filled 0
    set index 0
    foreach unit $units {
      lappend strip $unit
      incr filled [llength [lindex $unit 2]]
      if {$filled * $count >= ($index + 1) * $total && $index < $count - 1} {
        lappend strips $strip
        set strip {}
        incr index
      }
    }
    lappend strips $strip

    # Strips go to the clock's chains in the order of their scan_in pins, west to east
    set numbers {}
    for {set number $chain} {$number < $chain + $count} {incr number} {
      set pin [lindex [[$block findBTerm "scan_in\[$number\]"] getBPins] 0]
      lappend numbers [list $number [[$pin getBBox] xMin]]
    }
    set numbers [lsort -integer -index 1 $numbers]

    foreach strip $strips entry $numbers {
      set number [lindex $entry 0]
      set half [expr {[llength $strip] / 2}]
      set down [lsort -real -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set up [lsort -real -index 1 [lrange $strip $half end]]
      set order {}
      foreach unit [concat $down $up] {
        lappend order {*}[lindex $unit 2]
      }

      set previous [scan_input_net [$block findBTerm "scan_in\[$number\]"] [lindex $order 0]]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan_pin_net $inst QN]
      }
      scan_drive_port [$block findBTerm "scan_out\[$number\]"] [lindex $order end]
      lappend report [list $number $clock [llength $order]]
    }
    incr chain $count
  }
  if {[dict size $flops] > 0} {
    error "scan: flops on clocks without chains: [dict keys $flops]"
  }
  return [lsort -integer -index 0 $report]
}
